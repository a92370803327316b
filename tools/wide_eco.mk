# Release 4.1: the wide bank's metal-only revision kva_bank_wide_eco, and kva_top_wide_eco on four of it with
# release 5.2's register-port reset mend in metal alone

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
  flow/lib/eco_nan.tcl signoff/kva_bank_wide_eco.toml flow/kva_bank_wide/setup.tcl $(wide_bank_library) $(flow_library)
	$(call eco_spares_layout,wide_eco_run,$(WIDE_BASE_BANK_DIR),$(WIDE_ECO_BANK_DIR))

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

# The top revision: release 5.2's register-port reset mend on the routed kva_top_wide in metal alone,
# with its own connection list (flow/kva_top_wide/eco_reset.tcl); the build folder sees the revised
# bank, whose abstract equals the base bank's, so the stage times the change with the revised models
WIDE_ECO_BUILD := $(BUILD)/wide_eco
WIDE_ECO_DIR := $(WIDE_ECO_BUILD)/kva_top
image_lefs_kva_top_wide_eco := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef

wide_eco_top_run = DESIGN=kva_top FLOW_LEVEL=kva_top_wide PNR_BUILD_DIR=$(WIDE_ECO_DIR) ECO_START_DIR=$(WIDE_DIR) \
	ECO_CHANGE=eco_reset ECO_SIGNOFF_CONFIG=signoff/kva_top_wide_eco.toml ECO_PHASE=$(1) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_ECO_DIR)/eco_$(1).log -exit flow/lib/eco_spares.tcl

.PHONY: wide-eco-top wide-eco-top-gds
.PRECIOUS: $(WIDE_ECO_DIR)/final.odb
wide-eco-top: $(WIDE_ECO_DIR)/final.odb
wide-eco-top-gds: $(WIDE_ECO_DIR)/final.gds

$(WIDE_ECO_BUILD)/kva_bank_wide:
	mkdir -p $(WIDE_ECO_BUILD)
	ln -sfn ../kva_bank_wide_eco $@

$(WIDE_ECO_DIR)/synth.v: $(RESET_BUILD)/kva_top_wide/synth.v
	mkdir -p $(@D)
	cp $< $@

$(WIDE_ECO_DIR)/final.odb: $(WIDE_DIR)/final.odb $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef flow/lib/eco_spares.tcl \
  flow/lib/def_splice.py flow/kva_top_wide/eco_reset.tcl signoff/kva_top_wide_eco.toml $(wide_flow_library) \
  | $(WIDE_ECO_BUILD)/kva_bank_wide
	$(call eco_spares_layout,wide_eco_top_run,$(WIDE_DIR),$(WIDE_ECO_DIR))

# Parasitics of the top revision, and the timing of the registers whose inputs the change names
$(WIDE_ECO_DIR)/spef.done: $(WIDE_ECO_DIR)/final.odb $(WIDE_ECO_BANK_DIR)/spef.done flow/lib/spef.tcl
	DESIGN=kva_top FLOW_LEVEL=kva_top_wide PNR_BUILD_DIR=$(WIDE_ECO_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	  $(PLACE_TOOL) -threads $(PNR_THREADS) -log $(WIDE_ECO_DIR)/spef.log -exit flow/lib/spef.tcl
	$(call wide_eco_top_run,timing) > /dev/null 2>&1; status=$$?; \
	grep -E '^(  (SS|FF)|ECO|FLOW FAIL)' $(WIDE_ECO_DIR)/eco_timing.log; test $$status -eq 0
	touch $@

# GDS streamed afresh from the revision's DEF with the revised bank's GDS; a merge into kva_top_wide's GDS
# would keep the 4.0 bank, whose cell has the same name
$(WIDE_ECO_DIR)/final.gds: $(WIDE_ECO_DIR)/final.odb $(WIDE_ECO_BANK_DIR)/final.gds $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(WIDE_ECO_DIR)/final.def \
	  -rd lefs="$(image_lefs_kva_top_wide_eco)" -rd gds="$(WIDE_ECO_BANK_DIR)/final.gds" -rd out=$@ > $(WIDE_ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(WIDE_ECO_DIR)/stream.log; exit 1; }
	tail -3 $(WIDE_ECO_DIR)/stream.log

# Floorplan, scan and island targets of the top revision on its routed DEF, with the spares that the
# ECO took held to no tie rule
.PHONY: wide-eco-top-check-final
wide-eco-top-check-final: $(WIDE_ECO_DIR)/final.odb
	CHECK_SPARES_USED="$$(cat $(WIDE_ECO_DIR)/eco_spares_used.txt)" CHECK_STAGE=final DESIGN=kva_top CHECK_LEVEL=kva_top_wide \
	  PNR_BUILD_DIR=$(WIDE_ECO_DIR) CHECK_DEF=$(WIDE_ECO_DIR)/final.def CHECK_LEFS="$(image_lefs_kva_top_wide_eco)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# Floorplan, scan and island targets of the bank revision on its routed DEF, with the spares that the
# ECO took held to no tie rule
.PHONY: wide-eco-bank-check-final
wide-eco-bank-check-final: $(WIDE_ECO_BANK_DIR)/final.odb
	CHECK_SPARES_USED="$$(cat $(WIDE_ECO_BANK_DIR)/eco_spares_used.txt)" CHECK_STAGE=final DESIGN=kva_bank_wide \
	  CHECK_LEVEL=kva_bank_wide PNR_BUILD_DIR=$(WIDE_ECO_BANK_DIR) CHECK_DEF=$(WIDE_ECO_BANK_DIR)/final.def \
	  CHECK_LEFS="$(image_lefs_kva_bank_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# Checksums of the revision's files that flat timing and the top's own checks read, written once the
# views, parasitics and GDS are made
revision_files = --file netlist=$(1)/final.v --file spef=$(1)/kva_bank_wide.spef \
	$(foreach corner,ss tt ff,--file lib_$(corner)=$(1)/kva_bank_wide_$(corner).lib --file latency_$(corner)=$(1)/kva_bank_wide_$(corner).latency) \
	--file lef=$(1)/kva_bank_wide.lef --file gds=$(1)/final.gds

$(WIDE_ECO_BANK_DIR)/revision_files.txt: $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef $(WIDE_ECO_BANK_DIR)/spef.done \
  $(WIDE_ECO_BANK_DIR)/final.gds scripts/revision_files.py
	python3 scripts/revision_files.py write --manifest $@ $(call revision_files,$(WIDE_ECO_BANK_DIR))

# Boundary timing of the revised models against the base's, port by port, at each corner
.PHONY: wide-eco-liberty-compare
wide-eco-liberty-compare: $(WIDE_ECO_BANK_DIR)/kva_bank_wide.lef scripts/liberty_compare.py
	@mkdir -p $(WIDE_ECO_BANK_DIR)/reports
	status=0; for corner in ss tt ff; do \
	  python3 scripts/liberty_compare.py $(WIDE_BASE_BANK_DIR)/kva_bank_wide_$$corner.lib $(WIDE_ECO_BANK_DIR)/kva_bank_wide_$$corner.lib \
	    --output $(WIDE_ECO_BANK_DIR)/reports/liberty_compare_$$corner.rpt > $(WIDE_ECO_BANK_DIR)/reports/liberty_compare_$$corner.log 2>&1 \
	    || status=1; tail -n 1 $(WIDE_ECO_BANK_DIR)/reports/liberty_compare_$$corner.log; \
	done; exit $$status

# The bank files that the top revision's own checks read, from the folder that they are given, against
# the checksums of the revision's build
WIDE_ECO_TOP_BANK_DIR ?= $(WIDE_ECO_BANK_DIR)

.PHONY: wide-eco-top-files
wide-eco-top-files: $(WIDE_ECO_BANK_DIR)/revision_files.txt
	python3 scripts/revision_files.py check --manifest $(WIDE_ECO_BANK_DIR)/revision_files.txt \
	  $(call revision_files,$(WIDE_ECO_TOP_BANK_DIR))

# The bank cell in the top revision's GDS against the revised bank's GDS, and that against the 4.0 bank's
WIDE_ECO_TOP_GDS ?= $(WIDE_ECO_DIR)/final.gds

.PHONY: wide-eco-top-gds-check
wide-eco-top-gds-check: $(WIDE_ECO_TOP_GDS) $(WIDE_ECO_BANK_DIR)/final.gds $(WIDE_BASE_BANK_DIR)/final.gds scripts/gds_cell_check.py
	python3 scripts/gds_cell_check.py --layout $(WIDE_ECO_TOP_GDS) --cell kva_bank_wide \
	  --reference $(WIDE_ECO_BANK_DIR)/final.gds --differs $(WIDE_BASE_BANK_DIR)/final.gds

# Own checks of both revision levels: the bank's on the revision, the top's on the top revision with
# the revised bank's files, and the drop bound from both sign-off runs
wide_eco_top_settings = WIDE_BANK_DIR=$(WIDE_ECO_TOP_BANK_DIR) WIDE_TOP_BUILD=$(WIDE_ECO_BUILD) WIDE_TOP_CHECKS_BUILD=$(WIDE_ECO_BUILD) \
	WIDE_CHECKS_BUILD=$(WIDE_ECO_BUILD)/checks WIDE_TOP_SRC=$(RESET_SRC) WIDE_DROP_LEVELS="kva_bank_wide_eco kva_top_wide_eco"

.PHONY: wide-eco-checks
wide-eco-checks:
	$(MAKE) -k wide-bank-checks wide-eco-bank-check-final wide-eco-liberty-compare WIDE_BANK_DIR=$(WIDE_ECO_BANK_DIR) \
	  WIDE_CHECKS_BUILD=$(WIDE_ECO_BUILD)/bank_checks XCHECK_RTL=$(NAN_SRC)/rtl
	$(MAKE) -k wide-eco-top-files wide-eco-top-gds-check wide-top-checks wide-eco-top-check-final \
	  wide-drop-bound $(wide_eco_top_settings)

# The top revision's checks must refuse the 4.0 bank: its files where flat timing reads them, and the
# base top's GDS, which holds the 4.0 bank
wide_eco_cases = $(WIDE_ECO_BUILD)/cases

.PHONY: wide-eco-checks-fails
wide-eco-checks-fails: $(WIDE_ECO_BANK_DIR)/revision_files.txt $(WIDE_DIR)/final.gds $(WIDE_ECO_DIR)/final.gds
	@mkdir -p $(wide_eco_cases)
	$(MAKE) --no-print-directory wide-eco-top-files WIDE_ECO_TOP_BANK_DIR=$(WIDE_BASE_BANK_DIR) > $(wide_eco_cases)/files.log 2>&1; \
	status=$$?; grep -E '^REVISION FILES' $(wide_eco_cases)/files.log; \
	if test $$status -ne 0 && grep -q '^REVISION FILES FAIL: ' $(wide_eco_cases)/files.log; \
	then echo "PASS: the top revision's file check refused the 4.0 bank's files"; \
	else echo "FAIL: the top revision's file check did not refuse the 4.0 bank's files"; exit 1; fi
	$(MAKE) --no-print-directory wide-eco-top-gds-check WIDE_ECO_TOP_GDS=$(WIDE_DIR)/final.gds > $(wide_eco_cases)/gds.log 2>&1; \
	status=$$?; grep -E '^GDS CELL' $(wide_eco_cases)/gds.log; \
	if test $$status -ne 0 && grep -q '^GDS CELL FAIL: ' $(wide_eco_cases)/gds.log; \
	then echo "PASS: the top revision's GDS check refused a top GDS with the 4.0 bank"; \
	else echo "FAIL: the top revision's GDS check did not refuse the 4.0 bank"; exit 1; fi
	python3 tests/cases/liberty_bad.py $(WIDE_BASE_BANK_DIR)/kva_bank_wide_ss.lib $(wide_eco_cases)/liberty > $(wide_eco_cases)/liberty_cases.log
	python3 scripts/liberty_compare.py $(WIDE_BASE_BANK_DIR)/kva_bank_wide_ss.lib $(wide_eco_cases)/liberty/arc_removed.lib \
	  --output $(wide_eco_cases)/liberty_arc_removed.rpt > $(wide_eco_cases)/liberty.log 2>&1; \
	status=$$?; grep -E '^LIBERTY COMPARE' $(wide_eco_cases)/liberty.log; \
	if test $$status -ne 0 && grep -q '^LIBERTY COMPARE FAIL: pin .*: arc .* is only in ' $(wide_eco_cases)/liberty.log; \
	then echo "PASS: the Liberty comparison refused a model with an arc missing"; \
	else echo "FAIL: the Liberty comparison did not refuse the model with an arc missing"; exit 1; fi
