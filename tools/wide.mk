# Wide-accumulator derivative: kva_bank_wide and the portrait top kva_top_wide on its views
# Both are synthesized with tools/synth.tcl, which sets the define of the derivative for these levels.

WIDE_BUILD := $(BUILD)/wide
WIDE_DIR := $(WIDE_BUILD)/kva_top

# The bank from the sources in rtl/, against the bank's own constraints
$(BUILD)/kva_bank_wide/synth.v: $(RTL_SOURCES) constraints/kva_bank.func.sdc lists/approved_cells.txt tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	  $(GATESYN) tools/synth.tcl kva_bank_wide $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

# The top from the copy with both stall-counter patches
$(WIDE_DIR)/synth.v: $(OPEN_SRC)/applied
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" BANK_LIB="$(BANK_LIB)" \
	  $(GATESYN) $(OPEN_SRC)/tools/synth.tcl kva_top_wide $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

# Layout of the bank: the stage rules of tools/flow.mk, with the bank's shared floorplan and settings
wide_bank_library := flow/lib/bank_floorplan.tcl flow/kva_bank/setup.tcl flow/kva_bank/clock.tcl
image_lefs_kva_bank_wide := $(image_lefs_kva_bank) $(PLATFORM_LEF)/fakeram7_256x256.lef
stream_lefs_kva_bank_wide := $(image_lefs_kva_bank_wide)

.PHONY: wide-bank-place wide-bank-route wide-bank-gds wide-bank-congestion-map
wide-bank-place: $(PNR_BUILD)/kva_bank_wide/2_place.odb
wide-bank-route: $(PNR_BUILD)/kva_bank_wide/final.odb
wide-bank-gds: $(PNR_BUILD)/kva_bank_wide/final.gds

$(PNR_BUILD)/kva_bank_wide/1_floorplan.odb: $(wide_bank_library)
$(PNR_BUILD)/kva_bank_wide/2_place.odb: flow/lib/spares.tcl flow/kva_bank_wide/setup.tcl $(wide_bank_library)
$(PNR_BUILD)/kva_bank_wide/3_cts.odb $(PNR_BUILD)/kva_bank_wide/final.odb: flow/kva_bank_wide/setup.tcl $(wide_bank_library)

# Congestion map of the bank's global route from the clock-tree stage
wide-bank-congestion-map: $(PNR_BUILD)/kva_bank_wide/3_cts.odb flow/lib/guides.tcl scripts/congestion_map.py
	DESIGN=kva_bank_wide PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank_wide PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(PNR_BUILD)/kva_bank_wide/guides.log -exit flow/lib/guides.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(Global route|GUIDES|FLOW FAIL)' $(PNR_BUILD)/kva_bank_wide/guides.log; test $$status -eq 0
	python3 scripts/congestion_map.py --guides $(PNR_BUILD)/kva_bank_wide/3_cts.guides --def $(PNR_BUILD)/kva_bank_wide/3_cts.def \
	  --lef $(image_lefs_kva_bank_wide) --output $(PNR_BUILD)/kva_bank_wide/congestion_map.png

# Abstract and one timing model per corner from the routed bank, each in its own session
$(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef: $(PNR_BUILD)/kva_bank_wide/final.odb flow/lib/views.tcl
	VIEW_CORNER=ff $(call pnr_run,kva_bank_wide,views,_ff)
	VIEW_CORNER=tt $(call pnr_run,kva_bank_wide,views,_tt)
	VIEW_CORNER=ss $(call pnr_run,kva_bank_wide,views,_ss)
