# Release 5.1: the landscape part's metal-only revisions, kva_bank_eco on the routed kva_bank and
# kva_top_eco2 on the routed kva_top_eco with four of it, both from the copy with the NaN patch

BANK_ECO_DIR := $(BUILD)/kva_bank_eco
ECO2_BUILD := $(BUILD)/eco2
ECO2_DIR := $(ECO2_BUILD)/kva_top

# The bank and the top from the copy with the NaN patch, without the wide define
$(NAN_BUILD)/kva_bank/synth.v: $(NAN_SRC)/applied
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	  $(GATESYN) $(NAN_SRC)/tools/synth.tcl kva_bank $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

$(NAN_BUILD)/kva_top/synth.v: $(NAN_SRC)/applied
	$(call synth_patched,$(NAN_SRC))

# Metal-only ECO on the routed bank with the wide bank's connection list (flow/lib/eco_nan.tcl)
bank_eco_run = DESIGN=kva_bank FLOW_LEVEL=kva_bank PNR_BUILD_DIR=$(BANK_ECO_DIR) ECO_START_DIR=$(BUILD)/kva_bank \
	ECO_CHANGE=eco_nan ECO_SIGNOFF_CONFIG=signoff/kva_bank_eco.toml ECO_PHASE=$(1) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(BANK_ECO_DIR)/eco_$(1).log -exit flow/lib/eco_spares.tcl
bank_eco_stage = DESIGN=kva_bank FLOW_LEVEL=kva_bank PNR_BUILD_DIR=$(BANK_ECO_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(BANK_ECO_DIR)/$(1)$(2).log -exit flow/lib/$(1).tcl

.PHONY: bank-eco bank-eco-views bank-eco-gds
.PRECIOUS: $(BANK_ECO_DIR)/final.odb
bank-eco: $(BANK_ECO_DIR)/final.odb
bank-eco-views: $(BANK_ECO_DIR)/kva_bank.lef
bank-eco-gds: $(BANK_ECO_DIR)/final.gds

$(BANK_ECO_DIR)/final.odb: $(BUILD)/kva_bank/final.odb flow/lib/eco_spares.tcl flow/lib/def_splice.py \
  flow/lib/eco_nan.tcl signoff/kva_bank_eco.toml flow/kva_bank/setup.tcl $(flow_library)
	$(call eco_spares_layout,bank_eco_run,$(BUILD)/kva_bank,$(BANK_ECO_DIR))

# Parasitics of the revision, and the timing of the sign registers whose inputs the change names
$(BANK_ECO_DIR)/spef.done: $(BANK_ECO_DIR)/final.odb flow/lib/spef.tcl
	$(call bank_eco_stage,spef)
	$(call bank_eco_run,timing) > /dev/null 2>&1; status=$$?; \
	grep -E '^(  (SS|FF)|ECO|FLOW FAIL)' $(BANK_ECO_DIR)/eco_timing.log; test $$status -eq 0
	touch $@

# Views from the revision's own routed database, one session a corner; every top is laid out on
# release 4.0's abstract, so one that differs from it by a byte stops the flow and is set aside
$(BANK_ECO_DIR)/kva_bank.lef: $(BANK_ECO_DIR)/final.odb flow/lib/views.tcl $(BANK_ABSTRACT_REFERENCE)
	VIEW_CORNER=ff $(call bank_eco_stage,views,_ff)
	VIEW_CORNER=tt $(call bank_eco_stage,views,_tt)
	VIEW_CORNER=ss $(call bank_eco_stage,views,_ss)
	$(call bank_abstract_check,$@) || { mv $@ $@.differs; echo "FLOW FAIL: the revision's abstract differs from release 4.0's, kept as $@.differs"; exit 1; }

# GDS from the revision's DEF, with the kit's cells and memories
$(BANK_ECO_DIR)/final.gds: $(BANK_ECO_DIR)/final.odb flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_bank -rd def=$(BANK_ECO_DIR)/final.def \
	  -rd lefs="$(stream_lefs_kva_bank)" -rd gds="" -rd out=$@ > $(BANK_ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(BANK_ECO_DIR)/stream.log; exit 1; }
	tail -3 $(BANK_ECO_DIR)/stream.log

# Boundary timing of the revised models against release 5.0's bank, port by port at each corner, with
# the tables resampled where their axes differ
.PHONY: bank-eco-liberty-compare
bank-eco-liberty-compare: $(BANK_ECO_DIR)/kva_bank.lef $(BUILD)/kva_bank/kva_bank.lef scripts/liberty_compare.py
	@mkdir -p $(BANK_ECO_DIR)/reports
	status=0; for corner in ss tt ff; do \
	  python3 scripts/liberty_compare.py $(BUILD)/kva_bank/kva_bank_$$corner.lib $(BANK_ECO_DIR)/kva_bank_$$corner.lib \
	    --resample --output $(BANK_ECO_DIR)/reports/liberty_compare_$$corner.rpt > $(BANK_ECO_DIR)/reports/liberty_compare_$$corner.log 2>&1 \
	    || status=1; tail -n 1 $(BANK_ECO_DIR)/reports/liberty_compare_$$corner.log; \
	  echo "latency $$corner: $$(cat $(BUILD)/kva_bank/kva_bank_$$corner.latency) -> $$(cat $(BANK_ECO_DIR)/kva_bank_$$corner.latency)"; \
	done; exit $$status

# Checksums of the revision's files that flat timing and the top's own checks read
bank_eco_files = --file netlist=$(1)/final.v --file spef=$(1)/kva_bank.spef \
	$(foreach corner,ss tt ff,--file lib_$(corner)=$(1)/kva_bank_$(corner).lib --file latency_$(corner)=$(1)/kva_bank_$(corner).latency) \
	--file lef=$(1)/kva_bank.lef --file gds=$(1)/final.gds

$(BANK_ECO_DIR)/revision_files.txt: $(BANK_ECO_DIR)/kva_bank.lef $(BANK_ECO_DIR)/spef.done $(BANK_ECO_DIR)/final.gds \
  scripts/revision_files.py
	python3 scripts/revision_files.py write --manifest $@ $(call bank_eco_files,$(BANK_ECO_DIR))

# Floorplan, scan and island targets of the bank revision on its routed DEF, with the spares that the
# ECO took held to no tie rule
.PHONY: bank-eco-check-final
bank-eco-check-final: $(BANK_ECO_DIR)/final.odb
	CHECK_SPARES_USED="$$(cat $(BANK_ECO_DIR)/eco_spares_used.txt)" CHECK_STAGE=final DESIGN=kva_bank CHECK_LEVEL=kva_bank \
	  PNR_BUILD_DIR=$(BANK_ECO_DIR) CHECK_DEF=$(BANK_ECO_DIR)/final.def CHECK_LEFS="$(image_lefs_kva_bank)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# The top revision: release 3.1's counter and release 5.2's register-port reset mend on the routed
# kva_top_eco in metal alone, with their own connection lists (flow/kva_top/eco_open.tcl and
# eco_reset.tcl) and the routed kva_top's island list, since the release 1.1 ECO writes none and leaves
# those islands in place; the build folder sees the revised bank as kva_bank
image_lefs_kva_top_eco2 := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(BANK_ECO_DIR)/kva_bank.lef

eco2_run = DESIGN=kva_top FLOW_LEVEL=kva_top PNR_BUILD_DIR=$(ECO2_DIR) ECO_START_DIR=$(ECO_BUILD)/kva_top \
	ECO_ISLANDS=$(BUILD)/kva_top/spare_islands.txt ECO_CHANGE="eco_open eco_reset" ECO_SIGNOFF_CONFIG=signoff/kva_top_eco2.toml \
	ECO_PHASE=$(1) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(ECO2_DIR)/eco_$(1).log -exit flow/lib/eco_spares.tcl

.PHONY: eco2 eco2-gds
.PRECIOUS: $(ECO2_DIR)/final.odb
eco2: $(ECO2_DIR)/final.odb
eco2-gds: $(ECO2_DIR)/final.gds

$(ECO2_BUILD)/kva_bank:
	mkdir -p $(ECO2_BUILD)
	ln -sfn ../kva_bank_eco $@

$(ECO2_DIR)/final.odb: $(ECO_BUILD)/kva_top/final.odb $(BUILD)/kva_top/final.odb $(BANK_ECO_DIR)/kva_bank.lef \
  flow/lib/eco_spares.tcl flow/lib/def_splice.py flow/kva_top/eco_open.tcl flow/kva_top/eco_reset.tcl signoff/kva_top_eco2.toml \
  $(flow_library) flow/lib/top_setup.tcl flow/kva_top/setup.tcl | $(ECO2_BUILD)/kva_bank
	$(call eco_spares_layout,eco2_run,$(ECO_BUILD)/kva_top,$(ECO2_DIR))

$(ECO2_DIR)/spef.done: $(ECO2_DIR)/final.odb $(BANK_ECO_DIR)/kva_bank.lef flow/lib/spef.tcl
	DESIGN=kva_top FLOW_LEVEL=kva_top PNR_BUILD_DIR=$(ECO2_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	  $(PLACE_TOOL) -threads $(PNR_THREADS) -log $(ECO2_DIR)/spef.log -exit flow/lib/spef.tcl
	$(call eco2_run,timing) > /dev/null 2>&1; status=$$?; \
	grep -E '^(  (SS|FF)|ECO|FLOW FAIL)' $(ECO2_DIR)/eco_timing.log; test $$status -eq 0
	touch $@

# GDS streamed afresh from the revision's DEF with the revised bank's GDS; a merge into kva_top_eco's GDS
# would keep the 5.0 bank, whose cell has the same name
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb $(BANK_ECO_DIR)/final.gds $(BANK_ECO_DIR)/kva_bank.lef flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(ECO2_DIR)/final.def \
	  -rd lefs="$(image_lefs_kva_top_eco2)" -rd gds="$(BANK_ECO_DIR)/final.gds" -rd out=$@ > $(ECO2_DIR)/stream.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/stream.log; exit 1; }
	tail -3 $(ECO2_DIR)/stream.log

# The build folder of the top revision names the revised bank's files as the bank's, so that the own
# checks read them there; the revision has no stages of its own before its routed database
$(ECO2_BUILD)/kva_bank/final.odb: $(BANK_ECO_DIR)/final.odb | $(ECO2_BUILD)/kva_bank ;
$(ECO2_BUILD)/kva_bank/spef.done: $(BANK_ECO_DIR)/spef.done | $(ECO2_BUILD)/kva_bank ;
$(ECO2_BUILD)/kva_bank/kva_bank.lef: $(BANK_ECO_DIR)/kva_bank.lef | $(ECO2_BUILD)/kva_bank ;

# Floorplan, keep-out, pin, scan and island targets of the top revision on its routed DEF, with the
# spares that the ECO took held to no tie rule
.PHONY: eco2-check-final
eco2-check-final: $(ECO2_DIR)/final.odb
	CHECK_SPARES_USED="$$(cat $(ECO2_DIR)/eco_spares_used.txt)" CHECK_STAGE=final DESIGN=kva_top CHECK_LEVEL=kva_top \
	  PNR_BUILD_DIR=$(ECO2_DIR) CHECK_DEF=$(ECO2_DIR)/final.def CHECK_LEFS="$(image_lefs_kva_top_eco2)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# The bank files that flat timing and the top revision's own checks read, from the folder that they are
# given, against the checksums of the revision's build
ECO2_TOP_BANK_DIR ?= $(ECO2_BUILD)/kva_bank

.PHONY: eco2-top-files
eco2-top-files: $(BANK_ECO_DIR)/revision_files.txt
	python3 scripts/revision_files.py check --manifest $(BANK_ECO_DIR)/revision_files.txt \
	  $(call bank_eco_files,$(ECO2_TOP_BANK_DIR))

# The bank cell in the top revision's GDS against the revised bank's GDS, and that against 5.0's bank
ECO2_TOP_GDS ?= $(ECO2_DIR)/final.gds

.PHONY: eco2-top-gds-check
eco2-top-gds-check: $(ECO2_TOP_GDS) $(BANK_ECO_DIR)/final.gds $(BUILD)/kva_bank/final.gds scripts/gds_cell_check.py
	python3 scripts/gds_cell_check.py --layout $(ECO2_TOP_GDS) --cell kva_bank \
	  --reference $(BANK_ECO_DIR)/final.gds --differs $(BUILD)/kva_bank/final.gds

# Own checks of both revisions: the bank's on its routed netlist and the patched copy (the bank bench's
# model then gives the NaN sum its sign), the top's on its routed netlist with the revised banks', and
# the drop bound of the part from both sign-off runs
eco2_checks_settings = PNR_BUILD=$(ECO2_BUILD) CHECKS_BUILD=$(ECO2_BUILD)/checks FLAT_BUILD=$(ECO2_BUILD)/flat \
	XCHECK_RTL=$(RESET_SRC)/rtl CHECK_STAGE=final

.PHONY: bank-eco-checks eco2-checks eco2-drop-bound
bank-eco-checks:
	$(MAKE) -k scan-sim-kva_bank xcheck-kva_bank cell-report-kva_bank bank-eco-check-final bank-eco-liberty-compare \
	  $(eco2_checks_settings) CHECKS_BUILD=$(ECO2_BUILD)/bank_checks XCHECK_RTL=$(NAN_SRC)/rtl
	$(MAKE) bank-targets CHECKS_BUILD=$(ECO2_BUILD)/bank_checks RTL_DIR=$(abspath $(NAN_SRC)/rtl) BANK_DEFINES=KVA_NAN_SIGN_SET

eco2-checks:
	$(MAKE) -k scan-sim-kva_top xcheck-kva_top xcheck-netlist-kva_top cell-report-kva_top flat-timing eco2-check-final \
	  eco2-top-files eco2-top-gds-check eco2-drop-bound $(eco2_checks_settings)

eco2-drop-bound:
	@mkdir -p $(ECO2_BUILD)
	python3 scripts/drop_bound.py $(DROP_BOUND_RUNS)/kva_bank_eco $(DROP_BOUND_RUNS)/kva_top_eco2 > $(ECO2_BUILD)/drop_bound.rpt \
	  || { cat $(ECO2_BUILD)/drop_bound.rpt; exit 1; }
	cat $(ECO2_BUILD)/drop_bound.rpt

# The top revision's checks must refuse 5.0's bank: its files where flat timing reads them, and
# kva_top_eco's GDS, which holds that bank
eco2_cases = $(ECO2_BUILD)/cases

.PHONY: eco2-checks-fails
eco2-checks-fails: $(BANK_ECO_DIR)/revision_files.txt $(ECO_BUILD)/kva_top/final.gds $(ECO2_DIR)/final.gds
	@mkdir -p $(eco2_cases)
	$(MAKE) --no-print-directory eco2-top-files ECO2_TOP_BANK_DIR=$(BUILD)/kva_bank > $(eco2_cases)/files.log 2>&1; \
	status=$$?; grep -E '^REVISION FILES' $(eco2_cases)/files.log; \
	if test $$status -ne 0 && grep -q '^REVISION FILES FAIL: ' $(eco2_cases)/files.log; \
	then echo "PASS: the top revision's file check refused release 5.0's bank files"; \
	else echo "FAIL: the top revision's file check did not refuse release 5.0's bank files"; exit 1; fi
	$(MAKE) --no-print-directory eco2-top-gds-check ECO2_TOP_GDS=$(ECO_BUILD)/kva_top/final.gds > $(eco2_cases)/gds.log 2>&1; \
	status=$$?; grep -E '^GDS CELL' $(eco2_cases)/gds.log; \
	if test $$status -ne 0 && grep -q '^GDS CELL FAIL: ' $(eco2_cases)/gds.log; \
	then echo "PASS: the top revision's GDS check refused kva_top_eco's GDS, which holds release 5.0's bank"; \
	else echo "FAIL: the top revision's GDS check did not refuse release 5.0's bank"; exit 1; fi

# Masks that each revision changes, read as the other revisions' are; the top's record also holds M6
# and V5, which its change reaches
.PHONY: bank-eco-masks eco2-masks
bank-eco-masks: $(BANK_ECO_DIR)/final.gds
	$(call revision_masks,kva_bank_eco,bank_eco,signoff_bank_eco_masks)

eco2-masks: $(ECO2_DIR)/final.gds
	$(call revision_masks,kva_top_eco2,eco2,signoff_eco2_masks,$(masks_layers_m6))

# Setup and hold of the registers that each revision names, on its base's extracted layout, for the
# record against the revision's own; a spare flop of the base has no path, which the run says
# Arguments: design, folder of the run, base's folder, revision's folder, more settings, change, configuration
BASE_TIMING_BUILD := $(BUILD)/eco_base_timing
base_timing_run = mkdir -p $(2); ln -sfn $(abspath $(3))/final.odb $(2)/final.odb; ln -sfn $(abspath $(3))/$(1).spef $(2)/$(1).spef; \
	cp $(4)/eco_island.txt $(2)/; DESIGN=$(1) FLOW_LEVEL=$(1) PNR_BUILD_DIR=$(2) ECO_START_DIR=$(3) $(5) ECO_CHANGE="$(6)" \
	ECO_SIGNOFF_CONFIG=$(7) ECO_PHASE=timing ECO_TIMING_START=1 PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(2)/eco_timing.log -exit flow/lib/eco_spares.tcl \
	> /dev/null 2>&1; status=$$?; grep -E '^(  (SS|FF)|ECO|FLOW FAIL)' $(2)/eco_timing.log; test $$status -eq 0

# Each base top is timed on its own bank, which its folder sees by the bank's name: the landscape top on
# 5.0's bank, the wide top on 4.0's
.PHONY: eco-base-timing
eco-base-timing: $(BUILD)/kva_bank/spef.done $(ECO_BUILD)/kva_top/spef.done $(BANK_ECO_DIR)/spef.done $(ECO2_DIR)/spef.done \
  $(WIDE_DIR)/spef.done $(WIDE_ECO_DIR)/spef.done
	$(call base_timing_run,kva_bank,$(BASE_TIMING_BUILD)/bank/kva_bank,$(BUILD)/kva_bank,$(BANK_ECO_DIR),,eco_nan,signoff/kva_bank_eco.toml)
	mkdir -p $(BASE_TIMING_BUILD)/top && ln -sfn $(abspath $(BUILD)/kva_bank) $(BASE_TIMING_BUILD)/top/kva_bank
	$(call base_timing_run,kva_top,$(BASE_TIMING_BUILD)/top/kva_top,$(ECO_BUILD)/kva_top,$(ECO2_DIR),ECO_ISLANDS=$(BUILD)/kva_top/spare_islands.txt,eco_open eco_reset,signoff/kva_top_eco2.toml)
	mkdir -p $(BASE_TIMING_BUILD)/wide && ln -sfn $(abspath $(PNR_BUILD)/kva_bank_wide) $(BASE_TIMING_BUILD)/wide/kva_bank_wide
	$(call base_timing_run,kva_top,$(BASE_TIMING_BUILD)/wide/kva_top,$(WIDE_DIR),$(WIDE_ECO_DIR),FLOW_LEVEL=kva_top_wide,eco_reset,signoff/kva_top_wide_eco.toml)

# Pictures of each revision, each spare that it took and each changed register framed, with the wires
# of the nets that it names in white, given the revision's folder, the picture's name, its resolution, the
# width of the wires drawn and the LEFs
revision_picture = IMAGE_NETS=$(1)/eco_nets.txt $(call spares_image,$(1),$(1)/eco_image_cells.txt,$(2),4,false,$(3),$(5)); \
	convert $(1)/$(2).png -fill none -stroke white -strokewidth $(4) -draw "$$(cat $(1)/$(2).wires)" \
	  -fill none -stroke yellow -strokewidth 3 -draw "$$(cat $(1)/$(2).draw)" -resize 1000x -colors 64 $@

runs/images/bank_eco_spares.png: $(BANK_ECO_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	{ tr ' ' '\n' < $(BANK_ECO_DIR)/eco_spares_used.txt; \
	  for lane in 0 1 2 3; do echo "u_update.g_lane[$$lane].u_add.out_trunc[31]\$$_DFF_P_"; \
	  echo "u_update.g_lane[$$lane].u_add.add_nan\$$_DFF_P_"; done; } | grep . > $(BANK_ECO_DIR)/eco_image_cells.txt
	$(call revision_picture,$(BANK_ECO_DIR),eco_spares,0.05,3,$(image_lefs_kva_bank))

runs/images/eco2_island.png: $(ECO2_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	{ tr ' ' '\n' < $(ECO2_DIR)/eco_spares_used.txt; echo 'u_reg_core.stall_seen$$_DFF_P_'; } | grep . \
	  > $(ECO2_DIR)/eco_image_cells.txt
	$(call revision_picture,$(ECO2_DIR),eco_island,0.01,5,$(image_lefs_kva_top_eco2))

# Pictures of release 5.2's register-port reset mend: the landscape and wide top revisions' islands
# with the wires of every net that their lists name, and the portrait part laid out anew with its
# islands framed
runs/images/eco2_reset.png: $(ECO2_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	tr ' ' '\n' < $(ECO2_DIR)/eco_spares_used.txt | grep . > $(ECO2_DIR)/eco_image_cells.txt
	$(call revision_picture,$(ECO2_DIR),eco_reset,0.05,3,$(image_lefs_kva_top_eco2))

runs/images/wide_eco_reset.png: $(WIDE_ECO_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	tr ' ' '\n' < $(WIDE_ECO_DIR)/eco_spares_used.txt | grep . > $(WIDE_ECO_DIR)/eco_image_cells.txt
	$(call revision_picture,$(WIDE_ECO_DIR),eco_reset,0.05,3,$(image_lefs_kva_top_wide))

runs/images/tall_eco_islands.png: $(TALL_ECO_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	$(call top_islands_picture,$(TALL_ECO_DIR))
