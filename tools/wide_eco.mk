# Release 4.1: the wide bank's metal-only revision kva_bank_wide_eco, and kva_top_wide_eco on four of it

WIDE_ECO_BANK_DIR := $(PNR_BUILD)/kva_bank_wide_eco
WIDE_BASE_BANK_DIR := $(PNR_BUILD)/kva_bank_wide

# The bank from the copy with the NaN patch
$(NAN_BUILD)/kva_bank_wide/synth.v: $(NAN_SRC)/applied
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	  $(GATESYN) $(NAN_SRC)/tools/synth.tcl kva_bank_wide $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

# Metal-only ECO on the routed bank: the ECO stage routes the nets that the connection list names with
# every other wire held, the splice puts their wiring into the base's DEF, and the spliced layout is saved
wide_eco_run = DESIGN=kva_bank_wide FLOW_LEVEL=kva_bank_wide PNR_BUILD_DIR=$(WIDE_ECO_BANK_DIR) \
	ECO_START_DIR=$(WIDE_BASE_BANK_DIR) ECO_CHANGE=eco_nan ECO_SIGNOFF_CONFIG=signoff/kva_bank_wide_eco.toml \
	ECO_PHASE=$(1) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_ECO_BANK_DIR)/eco_$(1).log -exit flow/lib/eco_spares.tcl
wide_eco_stage = DESIGN=kva_bank_wide FLOW_LEVEL=kva_bank_wide PNR_BUILD_DIR=$(WIDE_ECO_BANK_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_ECO_BANK_DIR)/$(1)$(2).log -exit flow/lib/$(1).tcl

.PHONY: wide-eco-bank wide-eco-bank-views wide-eco-bank-gds
.PRECIOUS: $(WIDE_ECO_BANK_DIR)/final.odb
wide-eco-bank: $(WIDE_ECO_BANK_DIR)/final.odb
wide-eco-bank-views: $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef
wide-eco-bank-gds: $(WIDE_ECO_BANK_DIR)/final.gds

$(WIDE_ECO_BANK_DIR)/final.odb: $(WIDE_BASE_BANK_DIR)/final.odb flow/lib/eco_spares.tcl flow/lib/def_splice.py \
  flow/kva_bank_wide/eco_nan.tcl signoff/kva_bank_wide_eco.toml flow/kva_bank_wide/setup.tcl $(wide_bank_library) $(flow_library)
	mkdir -p $(WIDE_ECO_BANK_DIR)
	$(call wide_eco_run,route) > /dev/null 2>&1; status=$$?; \
	grep -E '^(ECO|FLOW FAIL)|Number of violations' $(WIDE_ECO_BANK_DIR)/eco_route.log | tail -8; test $$status -eq 0
	python3 flow/lib/def_splice.py --start $(WIDE_BASE_BANK_DIR)/final.def --routed $(WIDE_ECO_BANK_DIR)/eco_routed.def \
	  --nets $(WIDE_ECO_BANK_DIR)/eco_nets.txt --output $(WIDE_ECO_BANK_DIR)/spliced.def
	$(call wide_eco_run,save) > /dev/null 2>&1; status=$$?; \
	grep -E '^(ECO|FLOW FAIL)' $(WIDE_ECO_BANK_DIR)/eco_save.log; test $$status -eq 0

# Parasitics of the revision, and the timing of the registers whose inputs the change names
$(WIDE_ECO_BANK_DIR)/spef.done: $(WIDE_ECO_BANK_DIR)/final.odb flow/lib/spef.tcl
	$(call wide_eco_stage,spef)
	$(call wide_eco_run,timing) > /dev/null 2>&1; status=$$?; \
	grep -E '^(  (SS|FF)|ECO|FLOW FAIL)' $(WIDE_ECO_BANK_DIR)/eco_timing.log; test $$status -eq 0
	touch $@

# Views from the revision's own routed database, one session a corner
# The top revision keeps the base's layout, which sign-off holds to the LEF it was laid out with, so an
# abstract that differs from the base's in any byte stops the flow here.
$(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef: $(WIDE_ECO_BANK_DIR)/final.odb $(WIDE_BASE_BANK_DIR)/kva_bank_wide.lef flow/lib/views.tcl
	VIEW_CORNER=ff $(call wide_eco_stage,views,_ff)
	VIEW_CORNER=tt $(call wide_eco_stage,views,_tt)
	VIEW_CORNER=ss $(call wide_eco_stage,views,_ss)
	if cmp $@ $(WIDE_BASE_BANK_DIR)/kva_bank_wide.lef; \
	then echo "PASS: the revision's abstract equals the base's ($(WIDE_BASE_BANK_DIR)/kva_bank_wide.lef)"; \
	else mv $@ $@.differs; diff $@.differs $(WIDE_BASE_BANK_DIR)/kva_bank_wide.lef | head -20; \
	  echo "FAIL: the revision's abstract differs from the base's; kept as $@.differs"; exit 1; fi

# GDS from the revision's DEF, with the kit's cells and memories
$(WIDE_ECO_BANK_DIR)/final.gds: $(WIDE_ECO_BANK_DIR)/final.odb flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_bank_wide -rd def=$(WIDE_ECO_BANK_DIR)/final.def \
	  -rd lefs="$(stream_lefs_kva_bank_wide)" -rd gds="" -rd out=$@ > $(WIDE_ECO_BANK_DIR)/stream.log 2>&1 \
	  || { tail -20 $(WIDE_ECO_BANK_DIR)/stream.log; exit 1; }
	tail -3 $(WIDE_ECO_BANK_DIR)/stream.log

# The top revision: the base's DEF, the patched copy's synthesis and a GDS streamed afresh
# A merge into the base top's GDS would keep the 4.0 bank, whose cell has the same name.
WIDE_ECO_BUILD := $(BUILD)/wide_eco
WIDE_ECO_DIR := $(WIDE_ECO_BUILD)/kva_top
image_lefs_kva_top_wide_eco := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef

.PHONY: wide-eco-top-gds
wide-eco-top-gds: $(WIDE_ECO_DIR)/final.gds

$(WIDE_ECO_DIR)/synth.v: $(NAN_SRC)/applied
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" BANK_LIB="$(BANK_LIB)" \
	  $(GATESYN) $(NAN_SRC)/tools/synth.tcl kva_top_wide $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

$(WIDE_ECO_DIR)/final.gds: $(WIDE_DIR)/final.odb $(WIDE_ECO_BANK_DIR)/final.gds $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef flow/lib/stream.py
	mkdir -p $(@D)
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(WIDE_DIR)/final.def \
	  -rd lefs="$(image_lefs_kva_top_wide_eco)" -rd gds="$(WIDE_ECO_BANK_DIR)/final.gds" -rd out=$@ > $(WIDE_ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(WIDE_ECO_DIR)/stream.log; exit 1; }
	tail -3 $(WIDE_ECO_DIR)/stream.log
