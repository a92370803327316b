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
$(PNR_BUILD)/kva_bank_wide/2_place.odb: flow/lib/spares.tcl flow/lib/spare_mix.tcl flow/lib/bank_spares.tcl flow/kva_bank_wide/setup.tcl $(wide_bank_library)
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

# Layout of the top on the same build's wide banks, with the portrait top's flow files
wide_run = DESIGN=kva_top FLOW_LEVEL=kva_top_wide PNR_BUILD_DIR=$(WIDE_DIR) NETLIST=$(WIDE_DIR)/synth.v \
	PNR_SETTINGS=$(PNR_SETTINGS) $(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_DIR)/$(1)$(2).log -exit flow/lib/$(1).tcl

wide_flow_library := $(tall_flow_library) flow/kva_top_wide/setup.tcl
image_lefs_kva_top_wide := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef

.PHONY: wide-place wide-cts wide-route wide-gds
.PRECIOUS: $(WIDE_DIR)/1_floorplan.odb $(WIDE_DIR)/2_place.odb $(WIDE_DIR)/3_cts.odb $(WIDE_DIR)/final.odb
wide-place: $(WIDE_DIR)/2_place.odb
wide-cts: $(WIDE_DIR)/3_cts.odb
wide-route: $(WIDE_DIR)/final.odb
wide-gds: $(WIDE_DIR)/final.gds

$(WIDE_BUILD)/kva_bank_wide:
	mkdir -p $(WIDE_BUILD)
	ln -sfn ../kva_bank_wide $@

$(WIDE_DIR)/1_floorplan.odb: $(WIDE_DIR)/synth.v $(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef flow/lib/floorplan.tcl \
  flow/lib/top_floorplan.tcl flow/kva_top_tall/floorplan.tcl flow/kva_top_wide/floorplan.tcl $(wide_flow_library) \
  | $(WIDE_BUILD)/kva_bank_wide
	$(call wide_run,floorplan)

$(WIDE_DIR)/2_place.odb: $(WIDE_DIR)/1_floorplan.odb flow/lib/place.tcl flow/lib/spares.tcl $(wide_flow_library)
	$(call wide_run,place)

$(WIDE_DIR)/3_cts.odb: $(WIDE_DIR)/2_place.odb flow/lib/cts.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl flow/kva_top_wide/clock.tcl $(wide_flow_library)
	$(call wide_run,cts)

$(WIDE_DIR)/final.odb: $(WIDE_DIR)/3_cts.odb flow/lib/route.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl flow/kva_top_wide/clock.tcl $(wide_flow_library)
	$(call wide_run,route)

$(WIDE_DIR)/spef.done: $(WIDE_DIR)/final.odb flow/lib/spef.tcl
	$(call wide_run,spef)
	touch $@

$(WIDE_DIR)/final.gds: $(WIDE_DIR)/final.odb $(PNR_BUILD)/kva_bank_wide/final.gds flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(WIDE_DIR)/final.def \
	  -rd lefs="$(image_lefs_kva_top_wide)" -rd gds="$(PNR_BUILD)/kva_bank_wide/final.gds" -rd out=$@ > $(WIDE_DIR)/stream.log 2>&1 \
	  || { tail -20 $(WIDE_DIR)/stream.log; exit 1; }
	tail -3 $(WIDE_DIR)/stream.log

# Congestion map of the top's global route from the clock-tree stage, with the channels between banks
.PHONY: wide-congestion-map
wide-congestion-map: $(WIDE_DIR)/3_cts.odb flow/lib/guides.tcl scripts/congestion_map.py
	DESIGN=kva_top FLOW_LEVEL=kva_top_wide PNR_BUILD_DIR=$(WIDE_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_DIR)/guides.log -exit flow/lib/guides.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(Global route|GUIDES|FLOW FAIL)' $(WIDE_DIR)/guides.log; test $$status -eq 0
	python3 scripts/congestion_map.py --guides $(WIDE_DIR)/3_cts.guides --def $(WIDE_DIR)/3_cts.def \
	  --lef $(image_lefs_kva_top_wide) --output $(WIDE_DIR)/congestion_map.png --channels

# Layout pictures
$(WIDE_DIR)/%.png: $(WIDE_DIR)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=kva_top PNR_BUILD_DIR=$(WIDE_DIR) IMAGE_STAGE=$* IMAGE_RESOLUTION=0.25 \
	IMAGE_LEFS="$(image_lefs_kva_top_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl

# Floorplan, scan and spare-island targets of the bank, on its placed and its routed DEF
.PHONY: wide-bank-check wide-bank-check-final wide-bank-check-islands-fails wide-bank-check-chain-fails
wide_bank_check = CHECK_STAGE=$(2) DESIGN=kva_bank_wide CHECK_LEVEL=kva_bank_wide PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank_wide \
	CHECK_DEF=$(1) CHECK_LEFS="$(image_lefs_kva_bank_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

wide-bank-check: $(PNR_BUILD)/kva_bank_wide/2_place.odb
	$(call wide_bank_check,$(PNR_BUILD)/kva_bank_wide/2_place.def,2_place)

wide-bank-check-final: $(PNR_BUILD)/kva_bank_wide/final.odb
	$(call wide_bank_check,$(PNR_BUILD)/kva_bank_wide/final.def,final)

# The check must fail on a bank with the island of grid point band row 0 column 2 taken out (spare_02),
# whose point then stands empty and whose cells lose their island within 20 um
WIDE_CASE_DIR ?= $(PNR_BUILD)/kva_bank_wide

wide-bank-check-islands-fails: $(PNR_BUILD)/kva_bank_wide/2_place.odb
	@mkdir -p $(WIDE_CASE_DIR)
	tclsh tests/cases/floorplan_missing_island.tcl $(PNR_BUILD)/kva_bank_wide/2_place.def $(WIDE_CASE_DIR)/missing_island.def spare_02
	$(call wide_bank_check,$(WIDE_CASE_DIR)/missing_island.def,2_place) > $(WIDE_CASE_DIR)/missing_island.log 2>&1; status=$$?; \
	grep -E '^(MISS|Spare|FLOORPLAN)' $(WIDE_CASE_DIR)/missing_island.log; \
	if test $$status -ne 0 && grep -q "^MISS: no spare island within 2.0 um of grid point band row 0 column 2 at " $(WIDE_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: 12 spare islands, expected one on each of the 13 grid points$$" $(WIDE_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: .* has no spare island within 20 um" $(WIDE_CASE_DIR)/missing_island.log; \
	then echo "PASS: the floorplan check refused a wide bank with an island missing"; \
	else echo "FAIL: the floorplan check did not refuse the missing island"; exit 1; fi

# The check must take chain 0 at 1,100 flops and refuse it at 1,101, each made by moving a run of
# chain 1 onto its end
wide_chain_case = CHAIN_CASE_DEF=$(PNR_BUILD)/kva_bank_wide/2_place.def CHAIN_CASE_OUT=$(WIDE_CASE_DIR)/chain_$(1).def \
	CHAIN_CASE_LENGTH=$(1) CHECK_LEFS="$(image_lefs_kva_bank_wide)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit tests/cases/floorplan_long_chain.tcl > $(WIDE_CASE_DIR)/chain_$(1)_case.log 2>&1 \
	|| { tail -5 $(WIDE_CASE_DIR)/chain_$(1)_case.log; exit 1; }; grep -E '^(Chain|Wrote)' $(WIDE_CASE_DIR)/chain_$(1)_case.log

wide-bank-check-chain-fails: $(PNR_BUILD)/kva_bank_wide/2_place.odb
	@mkdir -p $(WIDE_CASE_DIR)
	$(call wide_chain_case,1100)
	$(call wide_chain_case,1101)
	$(call wide_bank_check,$(WIDE_CASE_DIR)/chain_1100.def,2_place) > $(WIDE_CASE_DIR)/chain_1100.log 2>&1; status_1100=$$?; \
	$(call wide_bank_check,$(WIDE_CASE_DIR)/chain_1101.def,2_place) > $(WIDE_CASE_DIR)/chain_1101.log 2>&1; status_1101=$$?; \
	grep -E '^(MISS|Chain|FLOORPLAN)' $(WIDE_CASE_DIR)/chain_1100.log $(WIDE_CASE_DIR)/chain_1101.log; \
	if test $$status_1100 -eq 0 && test $$status_1101 -ne 0 \
	  && grep -q "^MISS: chain 0 holds 1101 flops, over 1,100$$" $(WIDE_CASE_DIR)/chain_1101.log \
	  && test $$(grep -c '^MISS' $(WIDE_CASE_DIR)/chain_1101.log) -eq 1; \
	then echo "PASS: the floorplan check took a chain of 1,100 flops and refused one of 1,101"; \
	else echo "FAIL: the floorplan check did not hold the wide bank's chains to 1,100 flops"; exit 1; fi

# Floorplan, scan and spare-island targets of the wide portrait top, on its placed and its routed DEF
.PHONY: wide-check wide-check-final wide-check-islands-fails
wide_check = CHECK_STAGE=$(2) DESIGN=kva_top CHECK_LEVEL=kva_top_wide PNR_BUILD_DIR=$(WIDE_DIR) \
	CHECK_DEF=$(1) CHECK_LEFS="$(image_lefs_kva_top_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

wide-check: $(WIDE_DIR)/2_place.odb
	$(call wide_check,$(WIDE_DIR)/2_place.def,2_place)

wide-check-final: $(WIDE_DIR)/final.odb
	$(call wide_check,$(WIDE_DIR)/final.def,final)

# The check must fail on the top with the island of grid point rows row 0 column 2 taken out (spare_45),
# whose point in the channel between the bank rows then stands empty and whose cells lose their island
# within 20 um
WIDE_TOP_CASE_DIR ?= $(WIDE_DIR)

wide-check-islands-fails: $(WIDE_DIR)/2_place.odb
	@mkdir -p $(WIDE_TOP_CASE_DIR)
	tclsh tests/cases/floorplan_missing_island.tcl $(WIDE_DIR)/2_place.def $(WIDE_TOP_CASE_DIR)/missing_island.def spare_45
	$(call wide_check,$(WIDE_TOP_CASE_DIR)/missing_island.def,2_place) > $(WIDE_TOP_CASE_DIR)/missing_island.log 2>&1; status=$$?; \
	grep -E '^(MISS|Spare|FLOORPLAN)' $(WIDE_TOP_CASE_DIR)/missing_island.log; \
	if test $$status -ne 0 && grep -q "^MISS: no spare island within 2.0 um of grid point rows row 0 column 2 at " $(WIDE_TOP_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: 52 spare islands, expected one on each of the 53 grid points$$" $(WIDE_TOP_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: .* has no spare island within 20 um" $(WIDE_TOP_CASE_DIR)/missing_island.log; \
	then echo "PASS: the floorplan check refused a wide portrait top with an island of the rows channel missing"; \
	else echo "FAIL: the floorplan check did not refuse the missing island"; exit 1; fi
