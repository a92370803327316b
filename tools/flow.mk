# Layout rules: floorplan, scan and placement with laypnr, pictures with openroad

PNR_BUILD ?= build
SYNTH_BUILD ?= build
PNR_THREADS ?= 4
PLACE_TOOL ?= laypnr
VIEW_TOOL ?= openroad
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

PNR_SETTINGS ?= tools/pnr_settings.tcl

pnr_run = DESIGN=$(1) PNR_BUILD_DIR=$(PNR_BUILD)/$(1) NETLIST=$(SYNTH_BUILD)/$(1)/synth.v PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(PNR_BUILD)/$(1)/$(2)$(3).log -exit flow/lib/$(2).tcl

image_lefs_kva_bank := $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef
image_lefs_kva_top := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(PNR_BUILD)/kva_bank/kva_bank.lef

.PHONY: pnr-place pnr-cts pnr-route pnr-gds pnr-views pnr-images pnr-check pnr-check-fails bank-check-islands-fails
.PRECIOUS: $(PNR_BUILD)/%/1_floorplan.odb $(PNR_BUILD)/%/2_place.odb $(PNR_BUILD)/%/3_cts.odb $(PNR_BUILD)/%/final.odb
pnr-place: $(PNR_BUILD)/kva_bank/2_place.odb $(PNR_BUILD)/kva_top/2_place.odb
pnr-cts: $(PNR_BUILD)/kva_bank/3_cts.odb $(PNR_BUILD)/kva_top/3_cts.odb
pnr-route: $(PNR_BUILD)/kva_bank/final.odb $(PNR_BUILD)/kva_top/final.odb
pnr-gds: $(PNR_BUILD)/kva_bank/final.gds $(PNR_BUILD)/kva_top/final.gds
pnr-views: $(PNR_BUILD)/kva_bank/kva_bank.lef
pnr-images: $(PNR_BUILD)/kva_bank/2_place.png $(PNR_BUILD)/kva_top/2_place.png
pnr-check: pnr-check-kva_bank pnr-check-kva_top

# Floorplan, scan swap and grid
flow_library := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(PNR_SETTINGS)
top_flow_library := flow/lib/top_setup.tcl flow/lib/top_floorplan.tcl

$(PNR_BUILD)/%/1_floorplan.odb: $(SYNTH_BUILD)/%/synth.v flow/lib/floorplan.tcl flow/%/floorplan.tcl flow/%/setup.tcl $(flow_library)
	@mkdir -p $(PNR_BUILD)/$*
	$(call pnr_run,$*,floorplan)

$(PNR_BUILD)/kva_top/1_floorplan.odb: $(PNR_BUILD)/kva_bank/kva_bank.lef $(top_flow_library)
$(PNR_BUILD)/kva_top/2_place.odb $(PNR_BUILD)/kva_top/3_cts.odb $(PNR_BUILD)/kva_top/final.odb: flow/lib/top_setup.tcl
$(PNR_BUILD)/kva_bank/1_floorplan.odb: flow/lib/bank_floorplan.tcl
$(PNR_BUILD)/kva_bank/2_place.odb: flow/lib/spares.tcl flow/lib/spare_mix.tcl flow/lib/bank_spares.tcl

# Placement, stitching and repair
$(PNR_BUILD)/%/2_place.odb: $(PNR_BUILD)/%/1_floorplan.odb flow/lib/place.tcl $(flow_library)
	$(call pnr_run,$*,place)

# Shift-mode constraints on the placed block
.PHONY: pnr-shift-%
pnr-shift-%: $(PNR_BUILD)/%/2_place.odb
	$(call pnr_run,$*,shift)

# Clock trees, then setup repair at SS and hold repair at FF
$(PNR_BUILD)/%/3_cts.odb: $(PNR_BUILD)/%/2_place.odb flow/lib/cts.tcl flow/lib/clocks.tcl flow/lib/ports.tcl flow/%/clock.tcl $(flow_library)
	$(call pnr_run,$*,cts)

# Global and detailed route with fill; final.odb and final.def are the layout that sign-off reads
$(PNR_BUILD)/%/final.odb: $(PNR_BUILD)/%/3_cts.odb flow/lib/route.tcl flow/lib/clocks.tcl flow/lib/ports.tcl flow/%/clock.tcl $(flow_library)
	$(call pnr_run,$*,route)

# GDS: the kit's cells merged into the routed layout, the bank's own GDS into the top's
STREAM_TOOL ?= klayout
stream_lefs_kva_bank := $(image_lefs_kva_bank)
stream_lefs_kva_top := $(image_lefs_kva_top)
stream_gds_kva_top := $(PNR_BUILD)/kva_bank/final.gds

$(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.odb flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=$* -rd def=$(PNR_BUILD)/$*/final.def \
	  -rd lefs="$(stream_lefs_$*)" -rd gds="$(stream_gds_$*)" -rd out=$@ > $(PNR_BUILD)/$*/stream.log 2>&1 \
	  || { tail -20 $(PNR_BUILD)/$*/stream.log; exit 1; }
	tail -3 $(PNR_BUILD)/$*/stream.log

$(PNR_BUILD)/kva_top/final.gds: $(PNR_BUILD)/kva_bank/final.gds

# Supply bump points of the top for the drop analysis, pasted into the top's sign-off configuration
.PHONY: pnr-bumps
pnr-bumps: $(PNR_BUILD)/kva_top/final.odb flow/lib/bumps.tcl
	BUMP_PITCH=50 BUMP_PAD=16 BUMP_LAYER=M9 BUMP_LEFS="$(image_lefs_kva_top)" BUMP_DEF=$(PNR_BUILD)/kva_top/final.def \
	BUMP_OUT=$(PNR_BUILD)/kva_top/bumps.toml $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/bumps.tcl

# Bank abstract and one timing model per corner from the routed bank, each in its own session
# Every top is laid out on release 4.0's bank abstract, so an abstract that differs from it by a byte
# stops the flow and is set aside.
BANK_ABSTRACT_REFERENCE := runs/R30-bank-abstract.md5
bank_abstract_check = echo "$$(cut -d ' ' -f 1 $(BANK_ABSTRACT_REFERENCE))  $(1)" | md5sum -c

$(PNR_BUILD)/kva_bank/kva_bank.lef: $(PNR_BUILD)/kva_bank/final.odb flow/lib/views.tcl $(BANK_ABSTRACT_REFERENCE)
	VIEW_CORNER=ff $(call pnr_run,kva_bank,views,_ff)
	VIEW_CORNER=tt $(call pnr_run,kva_bank,views,_tt)
	VIEW_CORNER=ss $(call pnr_run,kva_bank,views,_ss)
	$(call bank_abstract_check,$@) || { mv $@ $@.differs; echo "FLOW FAIL: the bank abstract differs from release 4.0's, kept as $@.differs"; exit 1; }

# The abstract check must refuse an abstract with one pin moved by a grid step
.PHONY: bank-abstract-fails
bank-abstract-fails: $(PNR_BUILD)/kva_bank/kva_bank.lef
	@mkdir -p $(CHECKS_BUILD)/cases
	awk '!moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.054); moved = 1 } { print }' $< > $(CHECKS_BUILD)/cases/moved_pin.lef
	cmp -s $< $(CHECKS_BUILD)/cases/moved_pin.lef && { echo "FAIL: the case abstract equals the built one"; exit 1; } || true
	$(call bank_abstract_check,$(CHECKS_BUILD)/cases/moved_pin.lef) > $(CHECKS_BUILD)/cases/moved_pin.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/cases/moved_pin.log; \
	if test $$status -ne 0 && grep -q ": FAILED$$" $(CHECKS_BUILD)/cases/moved_pin.log; \
	then echo "PASS: the abstract check refused an abstract with a pin moved"; \
	else echo "FAIL: the abstract check took a changed abstract"; exit 1; fi

# The bank's timing models port by port against those of another build, given as BANK_MODEL_REFERENCE
# (a folder holding kva_bank_{ss,tt,ff}.lib and .latency)
.PHONY: bank-liberty-compare
bank-liberty-compare: $(PNR_BUILD)/kva_bank/kva_bank.lef scripts/liberty_compare.py
	@test -n "$(BANK_MODEL_REFERENCE)" || { echo "FAIL: no BANK_MODEL_REFERENCE folder given"; exit 1; }
	@mkdir -p $(PNR_BUILD)/kva_bank/reports
	status=0; for corner in ss tt ff; do \
	  python3 scripts/liberty_compare.py $(BANK_MODEL_REFERENCE)/kva_bank_$$corner.lib $(PNR_BUILD)/kva_bank/kva_bank_$$corner.lib \
	    --resample --output $(PNR_BUILD)/kva_bank/reports/liberty_compare_$$corner.rpt > $(PNR_BUILD)/kva_bank/reports/liberty_compare_$$corner.log 2>&1 \
	    || status=1; tail -n 1 $(PNR_BUILD)/kva_bank/reports/liberty_compare_$$corner.log; \
	  echo "latency $$corner: $$(cat $(BANK_MODEL_REFERENCE)/kva_bank_$$corner.latency) -> $$(cat $(PNR_BUILD)/kva_bank/kva_bank_$$corner.latency)"; \
	done; exit $$status

# Layout pictures
$(PNR_BUILD)/%/2_place.png: $(PNR_BUILD)/%/2_place.odb
	QT_QPA_PLATFORM=offscreen DESIGN=$* PNR_BUILD_DIR=$(PNR_BUILD)/$* IMAGE_STAGE=2_place \
	IMAGE_RESOLUTION=$(if $(filter kva_top,$*),0.25,0.1) IMAGE_LEFS="$(image_lefs_$*)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl

# The comparison of two layouts' models must refuse a model with an arc removed and an axis that does
# not rise, and must give the known differences of tables resampled from linear functions
BANK_MODEL_CASES := $(CHECKS_BUILD)/cases/bank_models

.PHONY: bank-liberty-compare-fails
bank-liberty-compare-fails: $(PNR_BUILD)/kva_bank/kva_bank.lef scripts/liberty_compare.py
	@mkdir -p $(BANK_MODEL_CASES)
	python3 tests/cases/liberty_bad.py $(PNR_BUILD)/kva_bank/kva_bank_ss.lib $(BANK_MODEL_CASES)/bad > $(BANK_MODEL_CASES)/bad.log
	python3 scripts/liberty_compare.py $(PNR_BUILD)/kva_bank/kva_bank_ss.lib $(BANK_MODEL_CASES)/bad/arc_removed.lib --resample \
	  --output $(BANK_MODEL_CASES)/arc_removed.rpt > $(BANK_MODEL_CASES)/arc_removed.log 2>&1; status=$$?; \
	grep -E '^LIBERTY COMPARE' $(BANK_MODEL_CASES)/arc_removed.log; \
	if test $$status -ne 0 && grep -q '^LIBERTY COMPARE FAIL: pin .*: arc .* is only in ' $(BANK_MODEL_CASES)/arc_removed.log; \
	then echo "PASS: the resampled comparison refused a model with an arc missing"; \
	else echo "FAIL: the resampled comparison did not refuse the model with an arc missing"; exit 1; fi
	python3 tests/cases/liberty_resampled.py $(PNR_BUILD)/kva_bank/kva_bank_ss.lib $(BANK_MODEL_CASES)/linear > $(BANK_MODEL_CASES)/linear_cases.log
	python3 scripts/liberty_compare.py $(BANK_MODEL_CASES)/linear/linear_base.lib $(BANK_MODEL_CASES)/linear/linear_resampled.lib --resample \
	  --output $(BANK_MODEL_CASES)/linear.rpt > $(BANK_MODEL_CASES)/linear.log 2>&1; status=$$?; \
	grep -E '^LIBERTY COMPARE' $(BANK_MODEL_CASES)/linear.log; \
	if test $$status -eq 0 && grep -q '^LIBERTY COMPARE PASS: .*, 4 pins differ (4 in their tables), largest difference +12\.50 ps (pin idle, arc clk rising_edge, table cell_rise, extrapolated); delay +12\.50 ps (pin idle, extrapolated), transition +4\.25 ps (pin idle), setup +3\.50 ps (pin sweep_valid, extrapolated), hold 0\.00 ps, constraint 0\.00 ps$$' $(BANK_MODEL_CASES)/linear.log \
	  && grep -q '^pair_credit  *delay  *-9\.75 ps  clk rising_edge  *cell_fall  *at index_1 [0-9.]*, index_2 [0-9.]* (.*, extrapolated)' $(BANK_MODEL_CASES)/linear.rpt \
	  && grep -q '^result_data\[0\]  *delay  *+7\.25 ps  clk rising_edge  *cell_rise  *at index_1 [0-9.]*, index_2 [0-9.]* (.*, extrapolated)' $(BANK_MODEL_CASES)/linear.rpt; \
	then echo "PASS: the resampled comparison gave the known differences of the linear tables"; \
	else echo "FAIL: the resampled comparison did not give the known differences"; exit 1; fi
	python3 scripts/liberty_compare.py $(BANK_MODEL_CASES)/linear/linear_base.lib $(BANK_MODEL_CASES)/linear/unsorted_axis.lib --resample \
	  --output $(BANK_MODEL_CASES)/unsorted.rpt > $(BANK_MODEL_CASES)/unsorted.log 2>&1; status=$$?; \
	grep -E '^LIBERTY COMPARE' $(BANK_MODEL_CASES)/unsorted.log; \
	if test $$status -ne 0 && grep -q "^LIBERTY COMPARE FAIL: .*index_2 .* does not rise, so the table can't be interpolated" $(BANK_MODEL_CASES)/unsorted.log; \
	then echo "PASS: the resampled comparison refused an axis that does not rise"; \
	else echo "FAIL: the resampled comparison took an axis that does not rise"; exit 1; fi

# Congestion map of the bank's global route from the clock-tree stage, with its memory channels
.PHONY: bank-congestion-map
bank-congestion-map: $(PNR_BUILD)/kva_bank/3_cts.odb flow/lib/guides.tcl scripts/congestion_map.py
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(PNR_BUILD)/kva_bank/guides.log -exit flow/lib/guides.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(Global route|GUIDES|FLOW FAIL)' $(PNR_BUILD)/kva_bank/guides.log; test $$status -eq 0
	python3 scripts/congestion_map.py --guides $(PNR_BUILD)/kva_bank/3_cts.guides --def $(PNR_BUILD)/kva_bank/3_cts.def \
	  --lef $(image_lefs_kva_bank) --output $(PNR_BUILD)/kva_bank/congestion_map.png --channels

# Floorplan and scan targets on the placed DEF
.PHONY: pnr-check-%
pnr-check-%: $(PNR_BUILD)/%/2_place.odb
	DESIGN=$* PNR_BUILD_DIR=$(PNR_BUILD)/$* CHECK_DEF=$(PNR_BUILD)/$*/2_place.def CHECK_LEFS="$(image_lefs_$*)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a bank with the island of grid point channel1 row 1 column 0 taken out
# (spare_09), whose point then stands empty and whose cells lose their island within 20 um
bank-check-islands-fails: $(PNR_BUILD)/kva_bank/2_place.odb
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/floorplan_missing_island.tcl $(PNR_BUILD)/kva_bank/2_place.def $(CHECKS_BUILD)/cases/bank_missing_island.def spare_09
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank CHECK_DEF=$(CHECKS_BUILD)/cases/bank_missing_island.def CHECK_LEFS="$(image_lefs_kva_bank)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS_BUILD)/cases/bank_missing_island.log 2>&1; status=$$?; \
	grep -E '^(MISS|Spare|FLOORPLAN)' $(CHECKS_BUILD)/cases/bank_missing_island.log; \
	if test $$status -ne 0 && grep -q "^MISS: no spare island within 2.0 um of grid point channel1 row 1 column 0 at " $(CHECKS_BUILD)/cases/bank_missing_island.log \
	  && grep -q "^MISS: 15 spare islands, expected one on each of the 16 grid points$$" $(CHECKS_BUILD)/cases/bank_missing_island.log \
	  && grep -q "^MISS: .* has no spare island within 20 um" $(CHECKS_BUILD)/cases/bank_missing_island.log; \
	then echo "PASS: the floorplan check refused a bank with an island missing"; \
	else echo "FAIL: the floorplan check did not refuse the missing island"; exit 1; fi

# Floorplan, keep-out, routing-layer and scan targets on the routed DEF
.PHONY: pnr-check-final pnr-check-final-fails
pnr-check-final: pnr-check-final-kva_bank pnr-check-final-kva_top
pnr-check-final-%: $(PNR_BUILD)/%/final.odb
	CHECK_STAGE=final DESIGN=$* PNR_BUILD_DIR=$(PNR_BUILD)/$* CHECK_DEF=$(PNR_BUILD)/$*/final.def \
	CHECK_LEFS="$(image_lefs_$*)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

# The routed check must fail on a top with a signal wire in the keep-out
pnr-check-final-fails: $(PNR_BUILD)/kva_top/final.odb
	tclsh tests/cases/floorplan_keepout_wire.tcl $(PNR_BUILD)/kva_top/final.def $(PNR_BUILD)/kva_top/keepout_wire.def
	CHECK_STAGE=final DESIGN=kva_top PNR_BUILD_DIR=$(PNR_BUILD)/kva_top CHECK_DEF=$(PNR_BUILD)/kva_top/keepout_wire.def \
	  CHECK_LEFS="$(image_lefs_kva_top)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PNR_BUILD)/kva_top/keepout_wire.log 2>&1; status=$$?; grep -E '^(MISS|FLOORPLAN)' $(PNR_BUILD)/kva_top/keepout_wire.log; \
	if test $$status -ne 0 && grep -q "MISS: net .* has a wire on routing level 4 in the keep-out" $(PNR_BUILD)/kva_top/keepout_wire.log; \
	then echo "PASS: the floorplan check refused a wire in the keep-out"; \
	else echo "FAIL: the floorplan check did not refuse the wire in the keep-out"; exit 1; fi

# The check must fail on a bank with one pin moved off the south edge
pnr-check-fails: $(PNR_BUILD)/kva_bank/2_place.odb
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank CHECK_LEFS="$(image_lefs_kva_bank)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit tests/cases/floorplan_moved_pin.tcl
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank CHECK_DEF=$(PNR_BUILD)/kva_bank/moved_pin.def \
	  CHECK_LEFS="$(image_lefs_kva_bank)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PNR_BUILD)/kva_bank/moved_pin.log 2>&1; status=$$?; cat $(PNR_BUILD)/kva_bank/moved_pin.log; \
	if test $$status -ne 0 && grep -q "MISS: pin pair_valid is on the north edge" $(PNR_BUILD)/kva_bank/moved_pin.log; \
	then echo "PASS: the floorplan check refused a moved pin"; \
	else echo "FAIL: the floorplan check did not refuse the moved pin"; exit 1; fi

# The flow's own checks must stop on an unmatched constraint, untimed endpoints,
# overlapping macros and an unconnected supply
.PHONY: pnr-checks-fail
pnr-checks-fail: $(PNR_BUILD)/kva_bank/1_floorplan.odb
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -exit tests/cases/flow_checks_fail.tcl

# The route checks must stop on an overflowing global route and count the router's own violations
.PHONY: pnr-route-fails
pnr-route-fails: $(PNR_BUILD)/kva_bank/3_cts.odb
	DESIGN=kva_bank PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -exit tests/cases/route_checks_fail.tcl

# The GDS merge must refuse a top whose bank has no layout
.PHONY: pnr-gds-fails
pnr-gds-fails: $(PNR_BUILD)/kva_top/final.odb flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(PNR_BUILD)/kva_top/final.def \
	  -rd lefs="$(stream_lefs_kva_top)" -rd gds="" -rd out=$(PNR_BUILD)/kva_top/no_bank.gds \
	  > $(PNR_BUILD)/kva_top/no_bank.log 2>&1; status=$$?; tail -2 $(PNR_BUILD)/kva_top/no_bank.log; \
	if test $$status -ne 0 && grep -q "STREAM FAIL: .* cells have no layout" $(PNR_BUILD)/kva_top/no_bank.log; \
	then echo "PASS: the GDS merge refused a top without the bank's layout"; \
	else echo "FAIL: the GDS merge accepted a top without the bank's layout"; exit 1; fi

# Parasitics of a routed level for the hand-off
$(PNR_BUILD)/%/spef.done: $(PNR_BUILD)/%/final.odb flow/lib/spef.tcl
	$(call pnr_run,$*,spef)
	touch $@

# Spare-cell islands of the landscape top
$(PNR_BUILD)/kva_top/2_place.odb: flow/lib/spares.tcl flow/lib/spare_mix.tcl flow/kva_top/setup.tcl

# Congestion map of the top's global route from the clock-tree stage, with the channels between the banks
# The script finds the channel between the bank columns itself. The one between the bank rows runs
# from x 3.024 to 254.064 um between the banks' edges at y 149.81 and 159.81 um.
.PHONY: top-congestion-map
top-congestion-map: $(PNR_BUILD)/kva_top/3_cts.odb flow/lib/guides.tcl scripts/congestion_map.py
	DESIGN=kva_top PNR_BUILD_DIR=$(PNR_BUILD)/kva_top PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(PNR_BUILD)/kva_top/guides.log -exit flow/lib/guides.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(Global route|GUIDES|FLOW FAIL)' $(PNR_BUILD)/kva_top/guides.log; test $$status -eq 0
	python3 scripts/congestion_map.py --guides $(PNR_BUILD)/kva_top/3_cts.guides --def $(PNR_BUILD)/kva_top/3_cts.def \
	  --lef $(image_lefs_kva_top) --output $(PNR_BUILD)/kva_top/congestion_map.png --tile 2.5 --channels \
	  --region rows:3.024,149.81,254.064,159.81

# The check must fail on the placed top with the island of grid point rows row 0 column 4 taken out
# (spare_45), whose point in the channel between the bank rows then stands empty and whose cells lose
# their island within 20 um
TOP_CASE_DIR ?= $(PNR_BUILD)/kva_top

.PHONY: top-check-islands-fails
top-check-islands-fails: $(PNR_BUILD)/kva_top/2_place.odb
	@mkdir -p $(TOP_CASE_DIR)
	tclsh tests/cases/floorplan_missing_island.tcl $(PNR_BUILD)/kva_top/2_place.def $(TOP_CASE_DIR)/missing_island.def spare_45
	DESIGN=kva_top PNR_BUILD_DIR=$(PNR_BUILD)/kva_top CHECK_DEF=$(TOP_CASE_DIR)/missing_island.def CHECK_LEFS="$(image_lefs_kva_top)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl > $(TOP_CASE_DIR)/missing_island.log 2>&1; \
	status=$$?; grep -E '^(MISS|Spare|FLOORPLAN)' $(TOP_CASE_DIR)/missing_island.log; \
	if test $$status -ne 0 && grep -q "^MISS: no spare island within 2.0 um of grid point rows row 0 column 4 at " $(TOP_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: 54 spare islands, expected one on each of the 55 grid points$$" $(TOP_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: .* has no spare island within 20 um" $(TOP_CASE_DIR)/missing_island.log; \
	then echo "PASS: the floorplan check refused a landscape top with an island of the rows channel missing"; \
	else echo "FAIL: the floorplan check did not refuse the missing island"; exit 1; fi
