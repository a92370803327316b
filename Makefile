# Fruitage-KVA build

SHELL := bash
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
include tools/tall.mk
include tools/wide.mk
include tools/wide_checks.mk
include tools/wide_eco.mk
include tools/landscape_eco.mk

.PHONY: place lists lists-check

place: pnr-place

# Approved cell list
lists/approved_cells.txt lists/removed_cells.txt: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl

lists-check:
	tclsh scripts/cell_list.tcl --check

# Sign-off command
SIGNOFF_CMD := signoff run
LEVELS := kva_bank kva_top

.PHONY: bench mutants early ci

# Testbench on the RTL of both levels
bench:
	for level in $(LEVELS); do $(SIGNOFF_CMD) signoff/$$level.toml --only lock,design,bench || exit 1; done

# Testbench with coverage and mutants
mutants:
	for level in $(LEVELS); do $(SIGNOFF_CMD) signoff/$$level.toml --only lock,design,bench,coverage,mutants || exit 1; done

# The same on the ECO's patched sources, and on the portrait top, which lays out the same sources
.PHONY: eco-mutants tall-mutants tall-eco-mutants
eco-mutants: $(ECO_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_eco.toml --only lock,design,bench,coverage,mutants

tall-mutants: $(ECO_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_tall.toml --only lock,design,bench,coverage,mutants

# The same on the sources with both patches, which the portrait top's metal-only revision carries
tall-eco-mutants: $(OPEN_RESET_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_tall_eco.toml --only lock,design,bench,coverage,mutants

# The same on the wide-accumulator bank and top, which run the bench copy with both patches
.PHONY: wide-mutants wide-top-mutants
wide-mutants: $(OPEN_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_bank_wide.toml --only lock,design,bench,coverage,mutants

wide-top-mutants: $(OPEN_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_wide.toml --only lock,design,bench,coverage,mutants

# The same on the sources with the NaN patch, which the wide bank's revision and the top on it read
.PHONY: wide-eco-bench wide-eco-mutants wide-eco-top-mutants
wide-eco-bench: $(NAN_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_bank_wide_eco.toml --only lock,design,bench

wide-eco-mutants: $(NAN_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_bank_wide_eco.toml --only lock,design,bench,coverage,mutants

wide-eco-top-mutants: $(RESET_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_wide_eco.toml --only lock,design,bench,coverage,mutants

# The same on the landscape part's revisions, which read that copy without the wide define, each in a
# folder of its own, so that the levels' sign-off folders stay as their runs left them
.PHONY: bank-eco-mutants eco2-mutants
bank-eco-mutants: $(NAN_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_bank_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants/kva_bank_eco

eco2-mutants: $(RESET_SRC)/applied
	$(SIGNOFF_CMD) signoff/kva_top_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants/kva_top_eco2

# Constraints and taps: the bank on its placed DEF, the top on its synthesized netlist
# The top is placed on the routed bank's views, which CI does not build.
early: $(PNR_BUILD)/kva_bank/2_place.odb $(BUILD)/kva_top/synth.v $(TALL_DIR)/synth.v $(OPEN_RESET_BUILD)/kva_top/synth.v \
  $(PNR_BUILD)/kva_bank_wide/2_place.odb $(WIDE_DIR)/synth.v
	$(SIGNOFF_CMD) signoff/kva_bank.toml --early $(PNR_BUILD)/kva_bank/2_place.def
	$(SIGNOFF_CMD) signoff/kva_top.toml --early $(BUILD)/kva_top/synth.v
	$(SIGNOFF_CMD) signoff/kva_top_tall.toml --early $(TALL_DIR)/synth.v
	$(SIGNOFF_CMD) signoff/kva_top_tall_eco.toml --early $(OPEN_RESET_BUILD)/kva_top/synth.v
	$(SIGNOFF_CMD) signoff/kva_bank_wide.toml --early $(PNR_BUILD)/kva_bank_wide/2_place.def
	$(SIGNOFF_CMD) signoff/kva_top_wide.toml --early $(WIDE_DIR)/synth.v

# Landing checks: the bench with mutants on both levels and the patched copies, the bench on the NaN
# patch, the bank through placement, its equivalence with the RTL, early sign-off runs and the
# floorplan and scan targets
# The portrait top reads the ECO'd top's design file, sources and bench, so eco-mutants stands for
# tall-mutants here, which keeps CI within 20 minutes.
ci: lists-check
	$(MAKE) mutants
	$(MAKE) eco-mutants
	$(MAKE) tall-eco-mutants
	$(MAKE) wide-mutants
	$(MAKE) wide-eco-bench
	$(MAKE) $(PNR_BUILD)/kva_bank/2_place.odb
	$(MAKE) equiv-kva_bank
	$(MAKE) $(PNR_BUILD)/kva_bank_wide/2_place.odb
	$(MAKE) equiv-kva_bank_wide
	$(MAKE) early
	$(MAKE) pnr-check-kva_bank
	$(MAKE) wide-bank-check

# Layout picture of the README
doc/images/kva_top_routed.png: $(PNR_BUILD)/kva_top/final.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=kva_top PNR_BUILD_DIR=$(PNR_BUILD)/kva_top IMAGE_STAGE=final IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(image_lefs_kva_top)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl
	convert $(PNR_BUILD)/kva_top/final.png -resize 560x $@

# Layout picture of the routed portrait top
doc/images/kva_top_tall_routed.png: $(TALL_DIR)/final.odb flow/lib/image.tcl
	$(MAKE) --no-print-directory $(TALL_DIR)/final.png
	convert $(TALL_DIR)/final.png -resize 480x $@

# Layout pictures of the wide-accumulator bank and top
doc/images/kva_bank_wide_routed.png: $(PNR_BUILD)/kva_bank_wide/final.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=kva_bank_wide PNR_BUILD_DIR=$(PNR_BUILD)/kva_bank_wide IMAGE_STAGE=final IMAGE_RESOLUTION=0.1 \
	  IMAGE_LEFS="$(image_lefs_kva_bank_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl
	convert $(PNR_BUILD)/kva_bank_wide/final.png -resize 480x $@

doc/images/kva_top_wide_routed.png: $(WIDE_DIR)/final.odb flow/lib/image.tcl
	$(MAKE) --no-print-directory $(WIDE_DIR)/final.png
	convert $(WIDE_DIR)/final.png -resize 480x $@

# Masks that a metal-only revision changes, as sign-off's frozen check reads them from a copy of the
# revision's configuration that also holds M1 to M5 and V0 to V4: this is a record, and its failures on
# those layers are what it lists
# A fourth argument names another list of layers, for a revision that reaches M6.
masks_layers_m5 := ["M1", "M2", "M3", "M4", "M5", "V0", "V1", "V2", "V3", "V4"]
masks_layers_m6 := ["M1", "M2", "M3", "M4", "M5", "M6", "V0", "V1", "V2", "V3", "V4", "V5"]
revision_masks = sed -e 's/^layers = .*/layers = $(or $(4),$(masks_layers_m5))/' -e 's/^keep = .*/keep = ["base_layers"]/' \
	  signoff/$(1).toml > $(BUILD)/$(2)_masks.toml; \
	$(SIGNOFF_CMD) $(BUILD)/$(2)_masks.toml --only frozen --out $(BUILD)/$(3) > $(BUILD)/$(2)_masks.log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) +frozen|layer/|base_layers' $(BUILD)/$(2)_masks.log | cut -c1-160; \
	grep -q '^FAIL  frozen' $(BUILD)/$(2)_masks.log

.PHONY: wide-eco-top-masks
wide-eco-top-masks: $(WIDE_ECO_DIR)/final.gds
	$(call revision_masks,kva_top_wide_eco,wide_eco_top,signoff_wide_eco_top_masks)

# Pictures of a layout with its spare-cell islands framed, or of a metal-only ECO's islands with the
# wires of the nets that it names in white, each spare that it took framed
spares_image = QT_QPA_PLATFORM=offscreen PNR_BUILD_DIR=$(1) IMAGE_CELLS=$(2) IMAGE_NAME=$(3) IMAGE_MARGIN=$(4) \
	IMAGE_SIGNAL=$(5) IMAGE_RESOLUTION=$(6) IMAGE_LEFS="$(if $(7),$(7),$(image_lefs_kva_top))" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/eco_image.tcl

# Pictures of the released bank and the landscape top with their islands framed
runs/images/kva_bank_islands.png: $(PNR_BUILD)/kva_bank/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[0-9]*_[a-z0-9]*\) .*/\1/p' $(PNR_BUILD)/kva_bank/final.def > $(PNR_BUILD)/kva_bank/spare_cells.txt
	$(call spares_image,$(PNR_BUILD)/kva_bank,$(PNR_BUILD)/kva_bank/spare_cells.txt,islands,2,false,0.1,$(image_lefs_kva_bank))
	convert $(PNR_BUILD)/kva_bank/islands.png -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(PNR_BUILD)/kva_bank/islands.draw)" -resize 480x -colors 64 $@

# A top's layout with its islands framed, given its folder
top_islands_picture = sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[0-9]*_[a-z0-9]*\) .*/\1/p' $(1)/final.def \
	  > $(1)/spare_cells.txt && $(call spares_image,$(1),$(1)/spare_cells.txt,islands,3,false,0.25) && \
	convert $(1)/islands.png -fill none -stroke yellow -strokewidth 3 -draw "$$(cat $(1)/islands.draw)" -resize 480x -colors 64 $@

runs/images/kva_top_islands.png: $(PNR_BUILD)/kva_top/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	$(call top_islands_picture,$(PNR_BUILD)/kva_top)

doc/images/kva_top_tall_islands.png: $(TALL_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	$(call top_islands_picture,$(TALL_DIR))

# Picture of the ECO's area on the ECO'd top, each added cell framed
runs/images/eco_cells.png: $(ECO_BUILD)/kva_top/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PNR_BUILD_DIR=$(ECO_BUILD)/kva_top IMAGE_RESOLUTION=0.02 IMAGE_LEFS="$(image_lefs_kva_top)" \
	  $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/eco_image.tcl
	convert $(ECO_BUILD)/kva_top/eco_area.png -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(ECO_BUILD)/kva_top/eco_area.draw)" -resize 1000x -colors 64 $@

# Own checks on the netlists and the RTL
# Set CHECK_STAGE=final to check the routed netlists.
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_STAGE ?= 2_place
CHECK_NETLIST_kva_bank ?= $(PNR_BUILD)/kva_bank/$(CHECK_STAGE).v
CHECK_NETLIST_kva_top ?= $(PNR_BUILD)/kva_top/$(CHECK_STAGE).v
CHECK_LAYOUT_kva_bank ?= $(PNR_BUILD)/kva_bank/$(CHECK_STAGE).def
CHECK_LAYOUT_kva_top ?= $(PNR_BUILD)/kva_top/$(CHECK_STAGE).def
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_BUILD)/cells/asap7_$(vt).v)

# Gate models, one copy per Vt, with every clock-gate drive that the tree may use
CLOCK_GATE_DRIVES := x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC
# The kit ships RVT models only, and the Vt does not change the function.
$(CHECKS_BUILD)/cells/asap7_%.v: tests/scan/scan_cells.sv
	@mkdir -p $(@D)
	cat $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
	  INVBUF_RVT_TT_201020.v) $(KIT_VERILOG)/empty.v $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	for drive in $(CLOCK_GATE_DRIVES); do \
	  sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' $< | sed "s/ICGx1_ASAP7_75t_R/ICG$${drive}_ASAP7_75t_$*/" >> $@; \
	done

include tools/checks.mk

# Vt and cell-use report with the SLVT and approved-cell checks
# The report reads the layout, because a netlist may leave out filler cells.
SLVT_LIMIT_PCT := 32
CELL_REPORT_BUILD ?= $(PNR_BUILD)

# Sizes from the kit's cell and memory LEFs and the bank's abstract
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_BANK_LEF ?= $(PNR_BUILD)/kva_bank/kva_bank.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_report_lefs_kva_bank := $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
cell_report_lefs_kva_top := $(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef $(CHECK_BANK_LEF)

.PHONY: cell-report cell-report-kva_bank cell-report-kva_top cell-report-fails
cell-report: cell-report-kva_bank cell-report-kva_top

cell-report-kva_bank cell-report-kva_top: cell-report-%: scripts/cell_report.tcl lists/approved_cells.txt
	tclsh scripts/cell_report.tcl $* $(CHECK_LAYOUT_$*) lists/approved_cells.txt signoff/$*.toml \
	  $(SLVT_LIMIT_PCT) $(CELL_REPORT_BUILD)/$*/reports/vt_cells.rpt $(cell_report_lefs_$*)

# The report must fail on a bank with too much SLVT, with an unapproved cell and with a cell of no LEF size
# The SLVT case is over the limit on logic instances only, and under it on all instances.
cell-report-fails: $(CHECK_LAYOUT_kva_bank)
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/cell_report_bad_netlists.tcl $(CHECK_LAYOUT_kva_bank) lists/removed_cells.txt \
	  $(CHECKS_BUILD)/cases/kva_bank_slvt.def $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/cases/kva_bank_unapproved.def \
	  lists/approved_cells.txt $(CHECKS_BUILD)/cases/kva_bank_unsized.def $(cell_report_lefs_kva_bank)
	tclsh scripts/cell_report.tcl kva_bank $(CHECKS_BUILD)/cases/kva_bank_slvt.def lists/approved_cells.txt \
	  signoff/kva_bank.toml $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/cases/vt_cells_slvt.rpt $(cell_report_lefs_kva_bank) \
	  > $(CHECKS_BUILD)/cases/slvt.log; \
	status=$$?; cat $(CHECKS_BUILD)/cases/slvt.log; \
	if test $$status -ne 0 && grep -q 'MISS: SLVT is [0-9.]*% of the [0-9]* logic instances, over' $(CHECKS_BUILD)/cases/slvt.log; \
	then echo "PASS: the cell report refused an SLVT share over $(SLVT_LIMIT_PCT)% of the logic instances"; \
	else echo "FAIL: the cell report did not refuse the SLVT share"; exit 1; fi
	tclsh scripts/cell_report.tcl kva_bank $(CHECKS_BUILD)/cases/kva_bank_unapproved.def lists/approved_cells.txt \
	  signoff/kva_bank.toml $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/cases/vt_cells_unapproved.rpt $(cell_report_lefs_kva_bank) \
	  > $(CHECKS_BUILD)/cases/unapproved.log; \
	status=$$?; cat $(CHECKS_BUILD)/cases/unapproved.log; \
	if test $$status -ne 0 && grep -q 'not on the approved list' $(CHECKS_BUILD)/cases/unapproved.log; \
	then echo "PASS: the cell report refused a cell off the approved list"; \
	else echo "FAIL: the cell report did not refuse the unapproved cell"; exit 1; fi
	tclsh scripts/cell_report.tcl kva_bank $(CHECKS_BUILD)/cases/kva_bank_unsized.def lists/approved_cells.txt \
	  signoff/kva_bank.toml $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/cases/vt_cells_unsized.rpt $(cell_report_lefs_kva_bank) \
	  > $(CHECKS_BUILD)/cases/unsized.log; \
	status=$$?; cat $(CHECKS_BUILD)/cases/unsized.log; \
	if test $$status -ne 0 && grep -q 'has no SIZE in the LEFs given' $(CHECKS_BUILD)/cases/unsized.log \
	  && ! grep -q 'not on the approved list' $(CHECKS_BUILD)/cases/unsized.log; \
	then echo "PASS: the cell report refused an approved cell with no LEF size"; \
	else echo "FAIL: the cell report did not refuse the cell with no LEF size"; exit 1; fi

# Bank latency and same-set hazard against their limits
.PHONY: bank-targets bank-targets-fails
bank-targets:
	BUILD_DIR=$(abspath $(CHECKS_BUILD)/bank_targets) bash scripts/bank_targets.sh

# The targets must fail on a bank whose hazard check lasts two cycles
bank-targets-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/bank_slow_hazard.tcl rtl $(CHECKS_BUILD)/cases/rtl_slow_hazard
	BUILD_DIR=$(abspath $(CHECKS_BUILD)/cases/bank_slow_hazard) RTL_DIR=$(abspath $(CHECKS_BUILD)/cases/rtl_slow_hazard) \
	  SEEDS=1 bash scripts/bank_targets.sh > $(CHECKS_BUILD)/cases/bank_targets.log 2>&1; \
	status=$$?; grep '^bank_targets' $(CHECKS_BUILD)/cases/bank_targets.log; \
	if test $$status -ne 0 && grep -q 'MISS: hazard check 2 cycles' $(CHECKS_BUILD)/cases/bank_targets.log; \
	then echo "PASS: the bank targets refused a two-cycle hazard check"; \
	else echo "FAIL: the bank targets did not refuse the slow hazard check"; exit 1; fi

# All own checks, and each seen to fail on its bad input
# On the final layouts the floorplan check also reads the routed wires.
.PHONY: checks checks-fails
checks:
	$(MAKE) -k scan-sim xcheck cell-report bank-targets flat-timing $(if $(filter final,$(CHECK_STAGE)),pnr-check-final)

checks-fails:
	$(MAKE) -k scan-sim-fails xcheck-fails xcheck-netlist-fails cell-report-fails bank-targets-fails flat-timing-fails boundary-timing-fails \
	  pnr-check-final-fails worst-paths-fails power-breakdown-fails phase-sweep-fails drop-bound-fails coupling-report-fails path-groups-fails \
	  tall-check-fails tall-check-islands-fails splice-fails wide-checks-fails wide-bank-check-islands-fails \
	  wide-bank-check-chain-fails wide-check-islands-fails released-layouts-fails wide-eco-checks-fails \
	  bank-check-islands-fails bank-abstract-fails bank-liberty-compare-fails top-check-islands-fails eco2-checks-fails \
	  holdoff-phase-fails

# Own checks of the top on the ECO'd layout
.PHONY: eco-checks
eco-checks:
	$(MAKE) -k scan-sim-kva_top xcheck-kva_top xcheck-netlist-kva_top cell-report-kva_top flat-timing pnr-check-final-kva_top CHECK_STAGE=final \
	  PNR_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(ECO_BUILD)/checks FLAT_BUILD=$(ECO_BUILD)/flat XCHECK_RTL=$(ECO_SRC)/rtl

# Own checks of the portrait top on its routed layout, on the patched sources
.PHONY: tall-checks
tall-checks:
	$(MAKE) -k scan-sim-kva_top xcheck-kva_top xcheck-netlist-kva_top cell-report-kva_top flat-timing tall-check-final CHECK_STAGE=final \
	  PNR_BUILD=$(TALL_BUILD) CHECKS_BUILD=$(TALL_BUILD)/checks FLAT_BUILD=$(TALL_BUILD)/flat XCHECK_RTL=$(ECO_SRC)/rtl

# Own checks of the portrait top's metal-only revision, on the sources with both patches
.PHONY: tall-eco-checks
tall-eco-checks:
	$(MAKE) -k scan-sim-kva_top xcheck-kva_top xcheck-netlist-kva_top cell-report-kva_top flat-timing tall-eco-check-final CHECK_STAGE=final \
	  PNR_BUILD=$(TALL_ECO_BUILD) CHECKS_BUILD=$(TALL_ECO_BUILD)/checks FLAT_BUILD=$(TALL_ECO_BUILD)/flat XCHECK_RTL=$(OPEN_RESET_SRC)/rtl

# Three worst setup and hold paths of each level, mode and corner, from the sign-off reports
.PHONY: worst-paths
worst-paths:
	tclsh scripts/worst_paths.tcl 3 $(BUILD)/signoff/kva_bank $(BUILD)/signoff/kva_top $(BUILD)/signoff/kva_top_eco \
	  $(BUILD)/signoff/kva_top_tall $(BUILD)/signoff/kva_top_tall_eco $(BUILD)/signoff/kva_bank_wide $(BUILD)/signoff/kva_top_wide \
	  $(BUILD)/signoff/kva_bank_wide_eco $(BUILD)/signoff/kva_top_wide_eco $(BUILD)/signoff/kva_bank_eco $(BUILD)/signoff/kva_top_eco2 \
	  > $(BUILD)/worst_paths.rpt || { cat $(BUILD)/worst_paths.rpt; exit 1; }
	cat $(BUILD)/worst_paths.rpt

# The list must fail on a sign-off report with a path whose slack line is gone
.PHONY: worst-paths-fails
worst-paths-fails:
	rm -rf $(CHECKS_BUILD)/cases/worst_paths
	mkdir -p $(CHECKS_BUILD)/cases/worst_paths/kva_bank
	cp -r $(BUILD)/signoff/kva_bank/timing $(CHECKS_BUILD)/cases/worst_paths/kva_bank/
	sed -i '0,/slack (MET)/{/slack (MET)/d}' $(CHECKS_BUILD)/cases/worst_paths/kva_bank/timing/func/SS/setup.rpt
	tclsh scripts/worst_paths.tcl 3 $(CHECKS_BUILD)/cases/worst_paths/kva_bank > $(CHECKS_BUILD)/cases/worst_paths.log; \
	status=$$?; grep '^WORST' $(CHECKS_BUILD)/cases/worst_paths.log; \
	if test $$status -ne 0 && grep -q "^WORST PATHS FAIL: a path of .*func/SS/setup.rpt can't be parsed" $(CHECKS_BUILD)/cases/worst_paths.log; \
	then echo "PASS: the worst-path list refused a report with a path that has no slack"; \
	else echo "FAIL: the worst-path list did not refuse the broken report"; exit 1; fi

# Failing endpoints of one level by path group, setup at SS and hold at FF in functional mode
# The layout and parasitics come from a sign-off run's folder, so PATH_GROUPS_SIGNOFF can name an older run.
PATH_GROUPS_LEVEL ?= kva_top
PATH_GROUPS_SIGNOFF ?= $(BUILD)/signoff/$(PATH_GROUPS_LEVEL)
PATH_GROUPS_BANK_VIEWS ?= $(PNR_BUILD)/kva_bank
PATH_GROUPS_THRESHOLDS ?= 0 50
PATH_GROUPS_BUILD ?= $(BUILD)/path_groups
TIMING_TOOL ?= openroad
path_groups_design = $(if $(filter kva_bank,$(PATH_GROUPS_LEVEL)),kva_bank,kva_top)
path_groups_run = PATH_GROUPS_LEVEL=$(PATH_GROUPS_LEVEL) PATH_GROUPS_CHECK=$(1) \
	PATH_GROUPS_ODB=$(PATH_GROUPS_SIGNOFF)/layout/final.odb PATH_GROUPS_SPEF=$(PATH_GROUPS_SIGNOFF)/parasitics/$(2).spef \
	PATH_GROUPS_SDC=$(or $(PATH_GROUPS_SDC),constraints/$(path_groups_design).func.sdc) \
	PATH_GROUPS_BANK_VIEWS=$(PATH_GROUPS_BANK_VIEWS) PATH_GROUPS_THRESHOLDS="$(PATH_GROUPS_THRESHOLDS)" \
	PATH_GROUPS_REPORT=$(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_$(1).rpt \
	$(TIMING_TOOL) -no_init -exit scripts/path_groups.tcl > $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_$(1).log 2>&1; \
	status=$$?; grep -E '^(Path groups|Read |Parasitics|Timing|Timed|Under|PATH GROUPS)' $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_$(1).log; \
	if test $$status -ne 0 || ! grep -q '^PATH GROUPS DONE' $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_$(1).log; \
	then tail -5 $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_$(1).log; \
	echo "FAIL: path groups of $(PATH_GROUPS_LEVEL), $(1) at $(2), exit $$status"; exit 1; fi

.PHONY: path-groups path-groups-fails
path-groups: scripts/path_groups.tcl
	@mkdir -p $(BUILD) $(PATH_GROUPS_BUILD)
	start=$$SECONDS; $(call path_groups_run,setup,SS); echo "Setup session took $$((SECONDS - start)) s"
	start=$$SECONDS; $(call path_groups_run,hold,FF); echo "Hold session took $$((SECONDS - start)) s"
	cat $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_setup.rpt <(echo) $(PATH_GROUPS_BUILD)/$(PATH_GROUPS_LEVEL)_hold.rpt \
	  > $(BUILD)/path_groups_$(PATH_GROUPS_LEVEL).rpt
	@echo "PASS: path groups of $(PATH_GROUPS_LEVEL) in $(BUILD)/path_groups_$(PATH_GROUPS_LEVEL).rpt"

# The report must fail on missing parasitics and on constraints that time no path
path_groups_cases = $(CHECKS_BUILD)/cases/path_groups
path_groups_case = $(MAKE) --no-print-directory path-groups PATH_GROUPS_LEVEL=kva_bank PATH_GROUPS_BUILD=$(path_groups_cases) \
	BUILD=$(path_groups_cases) $(1) > $(path_groups_cases)/$(2).log 2>&1; status=$$?; \
	grep -E '^(PATH GROUPS|FAIL)' $(path_groups_cases)/$(2).log; \
	if test $$status -ne 0 && grep -q -- '$(3)' $(path_groups_cases)/$(2).log; \
	then echo "PASS: path groups refused $(4)"; \
	else echo "FAIL: path groups did not refuse $(4)"; exit 1; fi

# A virtual clock alone times no path
PATH_GROUPS_BANK_SIGNOFF ?= $(BUILD)/signoff/kva_bank
path_groups_no_path_sdc = $(path_groups_cases)/virtual_clock.sdc

path-groups-fails:
	rm -rf $(path_groups_cases)
	mkdir -p $(path_groups_cases)/signoff/kva_bank/parasitics
	ln -s $(abspath $(PATH_GROUPS_BANK_SIGNOFF)/layout) $(path_groups_cases)/signoff/kva_bank/layout
	$(call path_groups_case,PATH_GROUPS_SIGNOFF=$(path_groups_cases)/signoff/kva_bank,missing_spef,^PATH GROUPS FAIL: parasitics .*SS.spef can.t be read,missing parasitics)
	ln -s $(abspath $(PATH_GROUPS_BANK_SIGNOFF)/parasitics/SS.spef) $(path_groups_cases)/signoff/kva_bank/parasitics/SS.spef
	printf 'create_clock -name virtual_clk -period 1000\n' > $(path_groups_no_path_sdc)
	$(call path_groups_case,PATH_GROUPS_SIGNOFF=$(path_groups_cases)/signoff/kva_bank PATH_GROUPS_SDC=$(path_groups_no_path_sdc),no_path,^PATH GROUPS FAIL: no setup path was timed,constraints that time no path)

# Power and area of each level by cell group, from its sign-off run's per-instance power
BREAKDOWN_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef \
	$(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef $(PNR_BUILD)/kva_bank/kva_bank.lef
breakdown_run = python3 scripts/power_breakdown.py --level $(1) --def $(2) --signoff $(BUILD)/signoff/$(3) --lef $(BREAKDOWN_LEFS)

.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	{ $(call breakdown_run,kva_bank,$(PNR_BUILD)/kva_bank/final.def,kva_bank) && echo && \
	  $(call breakdown_run,kva_top,$(PNR_BUILD)/kva_top/final.def,kva_top) && echo && \
	  $(call breakdown_run,kva_top,$(ECO_BUILD)/kva_top/final.def,kva_top_eco) && echo && \
	  $(call breakdown_run,kva_top,$(TALL_DIR)/final.def,kva_top_tall) && echo && \
	  $(call breakdown_run,kva_top,$(TALL_ECO_DIR)/final.def,kva_top_tall_eco); } > $(BUILD)/power_breakdown.rpt \
	  || { cat $(BUILD)/power_breakdown.rpt; exit 1; }
	cat $(BUILD)/power_breakdown.rpt

# The breakdown must fail on a per-instance power table that lacks a cell
power-breakdown-fails:
	rm -rf $(CHECKS_BUILD)/cases/breakdown
	mkdir -p $(CHECKS_BUILD)/cases/breakdown/power
	cp $(BUILD)/signoff/kva_bank/report.json $(CHECKS_BUILD)/cases/breakdown/
	grep -v '^hold' $(BUILD)/signoff/kva_bank/power/instances.tsv > $(CHECKS_BUILD)/cases/breakdown/power/instances.tsv
	python3 scripts/power_breakdown.py --level kva_bank --def $(PNR_BUILD)/kva_bank/final.def \
	  --signoff $(CHECKS_BUILD)/cases/breakdown --lef $(BREAKDOWN_LEFS) > $(CHECKS_BUILD)/cases/breakdown.log; \
	status=$$?; cat $(CHECKS_BUILD)/cases/breakdown.log; \
	if test $$status -ne 0 && grep -q "^BREAKDOWN FAIL: .* cells have no row in the per-instance power" $(CHECKS_BUILD)/cases/breakdown.log; \
	then echo "PASS: the breakdown refused a power table without the hold cells"; \
	else echo "FAIL: the breakdown did not refuse the incomplete power table"; exit 1; fi

# Static drop bound of the 1 GHz grade from the bank's and each top's sign-off runs
DROP_BOUND_RUNS ?= $(BUILD)/signoff
DROP_BOUND_TOPS := kva_top kva_top_tall kva_top_tall_eco

.PHONY: drop-bound drop-bound-fails
drop-bound:
	@mkdir -p $(BUILD)
	status=0; for top in $(DROP_BOUND_TOPS); do \
	  python3 scripts/drop_bound.py $(DROP_BOUND_RUNS)/kva_bank $(DROP_BOUND_RUNS)/$$top > $(BUILD)/drop_bound_$$top.rpt || status=1; \
	  cat $(BUILD)/drop_bound_$$top.rpt; echo; \
	done; exit $$status

# The bound must fail on a top run with no VSS drop, with a VDD drop it cannot parse and with a VDD drop over the bound
comma := ,
drop_bound_cases = $(CHECKS_BUILD)/cases/drop_bound
drop_bound_case = python3 scripts/drop_bound.py $(DROP_BOUND_RUNS)/kva_bank $(drop_bound_cases)/$(1) > $(drop_bound_cases)/$(1).log; \
	status=$$?; cat $(drop_bound_cases)/$(1).log; \
	if test $$status -ne 0 && grep -q "$(2)" $(drop_bound_cases)/$(1).log $(3); \
	then echo "PASS: the drop bound refused $(4)"; \
	else echo "FAIL: the drop bound did not refuse $(4)"; exit 1; fi

drop-bound-fails:
	@mkdir -p $(drop_bound_cases)
	python3 tests/cases/drop_bound_bad_runs.py $(DROP_BOUND_RUNS)/kva_top $(drop_bound_cases)
	$(call drop_bound_case,no_vss,^DROP BOUND FAIL: kva_top gives no drop for VSS$$,,a top run without its VSS drop)
	$(call drop_bound_case,garbled_vdd,^DROP BOUND FAIL: kva_top's drop for VDD can't be parsed,,a top run whose VDD drop has no number)
	$(call drop_bound_case,high_vdd,^DROP BOUND FAIL: VDD sums to [0-9.]*%$(comma) at or over the limit of 3%$$,\
	  && ! grep -q '^DROP BOUND FAIL: VSS' $(drop_bound_cases)/high_vdd.log,a top run whose VDD drop breaks the bound)

# Offsets of reg_clk's rising edges in the clk cycle, run by run, from the top's bench runs
PHASE_SWEEP_SIGNOFF ?= $(BUILD)/signoff/kva_top
PHASE_SWEEP_CASES := $(CHECKS_BUILD)/cases/phase_sweep

.PHONY: phase-sweep phase-sweep-fails
phase-sweep:
	python3 scripts/phase_sweep.py $(PHASE_SWEEP_SIGNOFF)

# The sweep must fail on a run without its reg_clk line, and on runs all at the design's clk period
phase-sweep-fails:
	rm -rf $(PHASE_SWEEP_CASES)
	mkdir -p $(PHASE_SWEEP_CASES)/no_line/bench $(PHASE_SWEEP_CASES)/one_period/bench
	cp $(PHASE_SWEEP_SIGNOFF)/bench/run.*.log $(PHASE_SWEEP_SIGNOFF)/bench/run.*.log.cmd $(PHASE_SWEEP_CASES)/no_line/bench/
	sed -i '/^SIGNOFF clock reg_clk /d' '$(PHASE_SWEEP_CASES)/no_line/bench/run.test=registers,period_ns=1.005.log'
	python3 scripts/phase_sweep.py $(PHASE_SWEEP_CASES)/no_line > $(PHASE_SWEEP_CASES)/no_line.log; \
	status=$$?; grep -E '^(MISS|PHASE)' $(PHASE_SWEEP_CASES)/no_line.log; \
	if test $$status -ne 0 && grep -q '^PHASE SWEEP FAIL: run test=registers,period_ns=1.005 has no SIGNOFF clock line for reg_clk' \
	  $(PHASE_SWEEP_CASES)/no_line.log; \
	then echo "PASS: the phase sweep refused a run without its reg_clk line"; \
	else echo "FAIL: the phase sweep did not refuse the run without its reg_clk line"; exit 1; fi
	cp $(PHASE_SWEEP_SIGNOFF)/bench/run.*.log $(PHASE_SWEEP_SIGNOFF)/bench/run.*.log.cmd $(PHASE_SWEEP_CASES)/one_period/bench/
	rm $(PHASE_SWEEP_CASES)/one_period/bench/run.*period_ns=*
	python3 scripts/phase_sweep.py $(PHASE_SWEEP_CASES)/one_period > $(PHASE_SWEEP_CASES)/one_period.log; \
	status=$$?; grep -E '^(MISS|PHASE)' $(PHASE_SWEEP_CASES)/one_period.log; \
	if test $$status -ne 0 && test $$(grep -c '^MISS: no run of +test=' $(PHASE_SWEEP_CASES)/one_period.log) -eq 3 \
	  && grep -q '^PHASE SWEEP FAIL: 3 crossing cases have no run' $(PHASE_SWEEP_CASES)/one_period.log; \
	then echo "PASS: the phase sweep refused crossing runs that all keep one reg_clk offset"; \
	else echo "FAIL: the phase sweep did not refuse the runs at one clk period"; exit 1; fi

# Hold-off phase test: in each shipping top, a timing simulation of the cells that the port's reset reaches,
# with the reset's assertion stepped in 1 ps across a reg_clk edge and a request held high through it,
# at each corner
HOLDOFF_BUILD := $(BUILD)/holdoff
HOLDOFF_TOPS := kva_top_eco2 kva_top_tall_eco kva_top_wide_eco
HOLDOFF_CORNERS := ss tt ff
holdoff_dir_kva_top_eco2 = $(ECO2_DIR)
holdoff_dir_kva_top_tall_eco = $(TALL_ECO_DIR)
holdoff_dir_kva_top_wide_eco = $(WIDE_ECO_DIR)
holdoff_bank_kva_top_eco2 = $(BANK_ECO_DIR)/kva_bank
holdoff_bank_kva_top_tall_eco = $(PNR_BUILD)/kva_bank/kva_bank
holdoff_bank_kva_top_wide_eco = $(WIDE_ECO_BANK_DIR)/kva_bank_wide
holdoff_code_ss := SS
holdoff_code_tt := TT
holdoff_code_ff := FF
holdoff_liberty = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(holdoff_code_$(1))_nldm_2*.lib*)))

# Write a netlist's delays at a corner and step its reset, given the output folder, the corner, the top module,
# the netlist, its parasitics (or none), the timing models under it and the phase test's own options
holdoff_run = mkdir -p $(1) && { DESIGN=$(strip $(3)) PNR_BUILD_DIR=$(1) HOLDOFF_CORNER=$(strip $(2)) HOLDOFF_TOP=$(strip $(3)) \
	HOLDOFF_NETLIST=$(strip $(4)) HOLDOFF_SPEF=$(strip $(5)) HOLDOFF_SDC=$(strip $(6)) HOLDOFF_MODEL_LIBS="$(strip $(7))" HOLDOFF_SDF=$(1)/$(strip $(3)).sdf \
	$(PLACE_TOOL) -threads 1 -exit scripts/holdoff_sdf.tcl > $(1)/sdf.log 2>&1 || { tail -5 $(1)/sdf.log; false; }; } \
	&& python3 scripts/holdoff_phase.py --netlist $(strip $(4)) --top $(strip $(3)) --sdf $(1)/$(strip $(3)).sdf --liberty $(call holdoff_liberty,$(strip $(2))) \
	--request reg_req --clock reg_clk --period 4000 --simulate $(abspath $(SIMULATE)) --work $(1)/simulation $(8) \
	> $(1)/holdoff.log 2>&1

# The registers that each reset reaches without clearing them, which at any edge must not act on it together:
# the port's reset, the core's copy of it and the core's reset in each shipping top, the reset in each bank
holdoff_port_uncleared_kva_top_eco2 := spare_06_flop0 spare_06_flop1
holdoff_port_uncleared_kva_top_tall_eco := u_reg_port.request_held$$_SDFFE_PP0P_ u_reg_port.reset_seen$$_DFF_P_
holdoff_port_uncleared_kva_top_wide_eco := spare_49_flop0 spare_49_flop1
holdoff_core_uncleared_kva_top_eco2 := spare_04_flop1 u_reg_core.state[1]$$_DFFE_PP_
holdoff_core_uncleared_kva_top_tall_eco := u_reg_core.state[0]$$_DFFE_PP_ u_reg_core.state[1]$$_DFFE_PP_ u_reg_core.write_cut$$_DFF_P_
holdoff_core_uncleared_kva_top_wide_eco := spare_12_flop0 u_reg_core.state[1]$$_DFFE_PP_
holdoff_banks := kva_bank kva_bank_eco kva_bank_wide_eco
holdoff_bank_dir_kva_bank = $(PNR_BUILD)/kva_bank
holdoff_bank_dir_kva_bank_eco = $(BANK_ECO_DIR)
holdoff_bank_dir_kva_bank_wide_eco = $(WIDE_ECO_BANK_DIR)
holdoff_bank_module_kva_bank := kva_bank
holdoff_bank_module_kva_bank_eco := kva_bank
holdoff_bank_module_kva_bank_wide_eco := kva_bank_wide
holdoff_quote = $(foreach name,$(1),'$(name)')

# List one reset's registers, given the log, the netlist, its module, the reset's last flop and the registers
# that it may reach without clearing them
holdoff_list = python3 scripts/holdoff_phase.py --netlist $(strip $(2)) --top $(strip $(3)) --liberty $(call holdoff_liberty,ss) \
	--reset-register '$(strip $(4))' --constant scan_en=0 --list-only --uncleared $(call holdoff_quote,$(5)) > $(1) 2>&1

.PHONY: holdoff-phase holdoff-phase-fails
holdoff-phase:
	@mkdir -p $(HOLDOFF_BUILD)
	status=0; \
	$(foreach top,$(HOLDOFF_TOPS),$(foreach corner,$(HOLDOFF_CORNERS),\
	{ $(call holdoff_run,$(HOLDOFF_BUILD)/$(top)_$(corner),$(corner),kva_top,$(holdoff_dir_$(top))/final.v,\
	  $(holdoff_dir_$(top))/kva_top.spef,constraints/kva_top.func.sdc,$(holdoff_bank_$(top))_$(corner).lib,\
	  --reset-register 'u_port_reset.rst_n$$_DFF_PN0_' --level-register 'u_reg_port.request_level$$_DFFE_PP_' \
	  --constant scan_en=0 --uncleared $(call holdoff_quote,$(holdoff_port_uncleared_$(top)))); } || status=1; \
	echo "$(top) $(corner): $$(grep -E '^(Registers|Steps|HOLDOFF)' $(HOLDOFF_BUILD)/$(top)_$(corner)/holdoff.log | tr '\n' ' ')"; ) \
	$(call holdoff_list,$(HOLDOFF_BUILD)/$(top)_core_copy.log,$(holdoff_dir_$(top))/final.v,kva_top,\
	  u_port_core_reset.rst_n$$_DFF_PN0_,$(holdoff_core_uncleared_$(top))) || status=1; \
	echo "$(top) core's copy of the port reset: $$(grep -E '^(Registers|HOLDOFF)' $(HOLDOFF_BUILD)/$(top)_core_copy.log | tr '\n' ' ')"; \
	$(call holdoff_list,$(HOLDOFF_BUILD)/$(top)_core.log,$(holdoff_dir_$(top))/final.v,kva_top,u_core_reset.rst_n$$_DFF_PN0_,) \
	  || status=1; \
	echo "$(top) core reset: $$(grep -E '^(Registers|HOLDOFF)' $(HOLDOFF_BUILD)/$(top)_core.log | tr '\n' ' ')"; ) \
	$(foreach bank,$(holdoff_banks),\
	$(call holdoff_list,$(HOLDOFF_BUILD)/$(bank).log,$(holdoff_bank_dir_$(bank))/final.v,$(holdoff_bank_module_$(bank)),\
	  u_reset_sync.rst_n$$_DFF_PN0_,) || status=1; \
	echo "$(bank) reset: $$(grep -E '^(Registers|HOLDOFF)' $(HOLDOFF_BUILD)/$(bank).log | tr '\n' ' ')"; ) \
	exit $$status

# The test must fail on a hold-off whose two flops both take the reset, and pass the same cells mended
holdoff_cases := $(CHECKS_BUILD)/cases/holdoff

holdoff-phase-fails:
	{ $(call holdoff_run,$(holdoff_cases)/split,ss,holdoff_split,tests/cases/holdoff_split.v,,tests/cases/holdoff.sdc,,\
	  --reset-port port_reset --level-register level_flop --no-wires); }; \
	status=$$?; grep -E '^(Steps|  held|HOLDOFF)' $(holdoff_cases)/split/holdoff.log; \
	if test $$status -ne 0 && grep -q '^HOLDOFF FAIL: the hold-off depends on the phase of the reset$$' $(holdoff_cases)/split/holdoff.log; \
	then echo "PASS: the phase test refused the hold-off whose flops both take the reset"; \
	else echo "FAIL: the phase test did not refuse the split hold-off"; exit 1; fi
	{ $(call holdoff_run,$(holdoff_cases)/single,ss,holdoff_single,tests/cases/holdoff_single.v,,tests/cases/holdoff.sdc,,\
	  --reset-port port_reset --level-register level_flop --no-wires); }; \
	status=$$?; grep -E '^(Steps|HOLDOFF)' $(holdoff_cases)/single/holdoff.log; \
	if test $$status -eq 0; then echo "PASS: the phase test passed the mended hold-off"; \
	else echo "FAIL: the phase test refused the mended hold-off"; exit 1; fi
	$(call holdoff_list,$(holdoff_cases)/single_list.log,tests/cases/holdoff_single.v,holdoff_single,,held_flop) \
	  --reset-port port_reset; status=$$?; grep -E '^(Registers|HOLDOFF)' $(holdoff_cases)/single_list.log; \
	if test $$status -ne 0 && grep -q "^HOLDOFF FAIL: the registers that the reset reaches without clearing them are \['held_flop', 'reset_flop'\], not \['held_flop'\]$$" $(holdoff_cases)/single_list.log; \
	then echo "PASS: the register list refused a reset flop that takes the reset and is not listed"; \
	else echo "FAIL: the register list did not refuse the reset flop that is not listed"; exit 1; fi

# Coupling share of the nets on each level's 100 worst setup paths, from its sign-off extraction
# Sign-off reads no crosstalk, so this is a record: nets over the limits are listed and counted, and fail nothing.
# The levels run one after another, because each loads its own layout into the timer.
COUPLING_SIGNOFF ?= $(BUILD)/signoff
COUPLING_TIMER ?= openroad
COUPLING_LEVELS := kva_bank kva_top kva_top_eco kva_top_tall kva_top_tall_eco
coupling_layout_kva_bank := $(PNR_BUILD)/kva_bank/final.def
coupling_layout_kva_top := $(PNR_BUILD)/kva_top/final.def
coupling_layout_kva_top_eco := $(ECO_BUILD)/kva_top/final.def
coupling_layout_kva_top_tall := $(TALL_DIR)/final.def
coupling_layout_kva_top_tall_eco := $(TALL_ECO_DIR)/final.def
coupling_sdc_kva_bank := constraints/kva_bank.func.sdc
coupling_sdc_kva_top := constraints/kva_top.func.sdc
coupling_sdc_kva_top_eco := constraints/kva_top.func.sdc
coupling_sdc_kva_top_tall := constraints/kva_top.func.sdc
coupling_sdc_kva_top_tall_eco := constraints/kva_top.func.sdc
coupling_libs_kva_top := $(PNR_BUILD)/kva_bank/kva_bank_ss.lib
coupling_libs_kva_top_eco := $(PNR_BUILD)/kva_bank/kva_bank_ss.lib
coupling_libs_kva_top_tall := $(PNR_BUILD)/kva_bank/kva_bank_ss.lib
coupling_libs_kva_top_tall_eco := $(PNR_BUILD)/kva_bank/kva_bank_ss.lib
coupling_run = python3 scripts/coupling_report.py --level $(1) --signoff $(2) --def $(coupling_layout_$(1)) \
	--sdc $(coupling_sdc_$(1)) --lib $(coupling_libs_$(1)) --timer "$(COUPLING_TIMER)" --work $(3) --output $(4)
coupling_level_run = $(call coupling_run,$(1),$(COUPLING_SIGNOFF)/$(1),$(BUILD)/coupling/$(1),$(BUILD)/coupling_$(1).rpt)

.PHONY: coupling-report coupling-report-fails $(addprefix coupling-report-,$(COUPLING_LEVELS))
coupling-report:
	status=0; \
	$(foreach level,$(COUPLING_LEVELS),$(call coupling_level_run,$(level)) || status=1;) \
	exit $$status

$(addprefix coupling-report-,$(COUPLING_LEVELS)): coupling-report-%:
	$(call coupling_level_run,$*)

# The record must refuse a net whose coupling entries are gone but not its total, a net on the worst paths
# without a *CAP section, parasitics without any coupling and a truncated file
coupling_cases = $(CHECKS_BUILD)/cases/coupling
coupling_case_run = $(call coupling_run,kva_bank,$(coupling_cases)/$(1),$(coupling_cases)/$(1)/work,$(coupling_cases)/$(1).rpt) \
	> $(coupling_cases)/$(1).log; status=$$?; grep '^COUPLING' $(coupling_cases)/$(1).log; \
	if test $$status -ne 0 && grep -q "$(2)" $(coupling_cases)/$(1).log; \
	then echo "PASS: the coupling record refused $(3)"; \
	else echo "FAIL: the coupling record did not refuse $(3)"; exit 1; fi

coupling-report-fails:
	rm -rf $(coupling_cases)
	mkdir -p $(coupling_cases)
	$(call coupling_run,kva_bank,$(COUPLING_SIGNOFF)/kva_bank,$(coupling_cases)/clean/work,$(coupling_cases)/clean.rpt)
	python3 tests/cases/coupling_bad_spef.py $(COUPLING_SIGNOFF)/kva_bank $(coupling_cases)/clean/work/paths.tsv $(coupling_cases)
	$(call coupling_case_run,stripped,^COUPLING FAIL: .*: the \*CAP entries of net .* add up to,a net whose coupling entries are gone and its total is not)
	$(call coupling_case_run,no_cap,^COUPLING FAIL: net .* on the worst paths has no \*CAP section,a net on the worst paths without a *CAP section)
	$(call coupling_case_run,no_coupling,^COUPLING FAIL: .*SS.spef holds no coupling capacitance,parasitics without coupling)
	$(call coupling_case_run,truncated,^COUPLING FAIL: .*SS.spef line [0-9]* can't be parsed,a truncated parasitics file)

# The DEF splice must take a small ECO of the same shape, and refuse a net that the ECO's routing lacks and a
# new net that the start already has
splice_cases = $(CHECKS_BUILD)/cases/splice
splice_run = python3 flow/lib/def_splice.py --start tests/cases/splice_start.def --routed tests/cases/splice_routed.def \
	--nets tests/cases/splice_nets_$(1).txt --output $(splice_cases)/$(1).def > $(splice_cases)/$(1).log; \
	status=$$?; cat $(splice_cases)/$(1).log
splice_case = $(call splice_run,$(1)); \
	if test $$status -ne 0 && grep -q "$(2)" $(splice_cases)/$(1).log; \
	then echo "PASS: the splice refused $(3)"; \
	else echo "FAIL: the splice did not refuse $(3)"; exit 1; fi

.PHONY: splice-fails
splice-fails:
	rm -rf $(splice_cases)
	mkdir -p $(splice_cases)
	$(call splice_run,good); \
	if test $$status -eq 0 && grep -q '^Spliced 3 nets (1 new) and 1 via definitions' $(splice_cases)/good.log \
	  && grep -q '^NETS 4 ;' $(splice_cases)/good.def && grep -q '^VIAS 2 ;' $(splice_cases)/good.def \
	  && grep -q '^ *- n_spare ( u_spare Y ) ( u_buf A )' $(splice_cases)/good.def; \
	then echo "PASS: the splice took a good ECO of the same shape"; \
	else echo "FAIL: the splice did not take the good ECO"; exit 1; fi
	$(call splice_case,unknown,^SPLICE FAIL: net n_fix is not a routed net of tests/cases/splice_routed.def$$,a net that the ECO's routing lacks)
	$(call splice_case,new_in_start,^SPLICE FAIL: net n_and is new$(comma) but is in tests/cases/splice_start.def$$,a new net that the start has)
	python3 flow/lib/def_splice.py --start tests/cases/splice_start.def --routed tests/cases/splice_routed_lone.def \
	  --nets tests/cases/splice_nets_lone.txt --output $(splice_cases)/lone.def > $(splice_cases)/lone.log; \
	status=$$?; cat $(splice_cases)/lone.log; \
	if test $$status -eq 0 && grep -q '^ *- n_buf ( u_buf Y ) + USE SIGNAL ;' $(splice_cases)/lone.def; \
	then echo "PASS: the splice took a net routed anew that keeps its driver alone, without wiring"; \
	else echo "FAIL: the splice did not take the net left with its driver alone"; exit 1; fi
	python3 flow/lib/def_splice.py --start tests/cases/splice_start.def --routed tests/cases/splice_routed_lone.def \
	  --nets tests/cases/splice_nets_lone_held.txt --output $(splice_cases)/lone_held.def > $(splice_cases)/lone_held.log; \
	status=$$?; cat $(splice_cases)/lone_held.log; \
	if test $$status -ne 0 && grep -q '^SPLICE FAIL: net n_buf has no wiring in tests/cases/splice_routed_lone.def$$' $(splice_cases)/lone_held.log; \
	then echo "PASS: the splice refused a held net without wiring"; \
	else echo "FAIL: the splice did not refuse the held net without wiring"; exit 1; fi

# Rebuild both levels to GDS, the ECO'd top, the portrait top and its metal-only revision, the two
# wide-accumulator levels and their metal-only revisions, the landscape part's two metal-only revisions,
# sign each off in turn, then run the own checks and records
# The routed database also writes final.def and final.v beside it.
SIGNOFF_FINAL_FILES ?= $(foreach level,$(LEVELS),$(PNR_BUILD)/$(level)/final.odb $(PNR_BUILD)/$(level)/final.gds) \
	$(ECO_BUILD)/kva_top/final.gds $(ECO_BUILD)/kva_top/spef.done $(TALL_DIR)/final.gds $(TALL_DIR)/spef.done \
	$(TALL_ECO_DIR)/final.gds $(TALL_ECO_DIR)/spef.done $(OPEN_RESET_BUILD)/kva_top/synth.v \
	$(PNR_BUILD)/kva_bank_wide/final.gds $(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef $(WIDE_DIR)/final.gds $(WIDE_DIR)/spef.done \
	$(NAN_BUILD)/kva_bank_wide/synth.v $(WIDE_ECO_BANK_DIR)/final.gds $(WIDE_ECO_BANK_DIR)/spef.done \
	$(WIDE_ECO_BANK_DIR)/revision_files.txt $(WIDE_ECO_DIR)/synth.v $(WIDE_ECO_DIR)/final.gds $(WIDE_ECO_DIR)/spef.done \
	$(NAN_BUILD)/kva_bank/synth.v $(BANK_ECO_DIR)/final.gds $(BANK_ECO_DIR)/spef.done $(BANK_ECO_DIR)/revision_files.txt \
	$(RESET_BUILD)/kva_top/synth.v $(ECO2_DIR)/final.gds $(ECO2_DIR)/spef.done $(ECO2_BUILD)/kva_bank/spef.done

.PHONY: signoff release
signoff: $(SIGNOFF_FINAL_FILES)
	status=0; \
	$(SIGNOFF_CMD) signoff/kva_bank.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_tall.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_tall_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_bank_wide.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_wide.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_bank_wide_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_wide_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_bank_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_CMD) signoff/kva_top_eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) tall-checks || status=1; \
	$(MAKE) tall-eco-checks || status=1; \
	$(MAKE) wide-checks || status=1; \
	$(MAKE) wide-bank-check-final || status=1; \
	$(MAKE) wide-check-final || status=1; \
	$(MAKE) wide-eco-checks || status=1; \
	$(MAKE) bank-eco-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco-base-timing || status=1; \
	$(MAKE) eco-kva_bank || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) drop-bound || status=1; \
	$(MAKE) phase-sweep || status=1; \
	$(MAKE) coupling-report || status=1; \
	$(MAKE) holdoff-phase || status=1; \
	exit $$status

# Release: the released levels held to their builds, the sign-off with its release bars, then the hand-off views
release:
	$(MAKE) released-layouts
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# Hand-off views of every level: both 5.0 levels, the ECO'd top, the portrait base and part, the
# wide-accumulator levels and the landscape revisions
HANDOFF := $(BUILD)/handoff

# Copy a portrait top's GDS, netlist, parasitics, constraints and Vt report under its level's name,
# given the folder of its GDS, the folder of the rest and the level
define handoff_top
cp $(1)/final.gds $(HANDOFF)/$(3).gds
cp $(2)/final.v $(HANDOFF)/$(3).v
cp $(2)/kva_top.spef $(HANDOFF)/$(3).spef
cp constraints/kva_top.func.sdc $(HANDOFF)/$(3).func.sdc
cp constraints/kva_top.shift.sdc $(HANDOFF)/$(3).shift.sdc
cp $(2)/reports/vt_cells.rpt $(HANDOFF)/vt_cells_$(3).rpt
endef

# Copy a bank revision's layout, netlist, parasitics, abstract, models, Vt report, spares report and file
# checksums under its level's name, given its folder, its cell, the level and the folder of its Vt report
define handoff_bank_revision
cp $(1)/final.gds $(HANDOFF)/$(3).gds
cp $(1)/final.v $(HANDOFF)/$(3).v
cp $(1)/$(2).spef $(HANDOFF)/$(3).spef
cp $(1)/$(2).lef $(HANDOFF)/$(3).lef
for corner in ss tt ff; do \
  cp $(1)/$(2)_$$corner.lib $(HANDOFF)/$(3)_$$corner.lib; \
  cp $(1)/$(2)_$$corner.latency $(HANDOFF)/$(3)_$$corner.latency; \
done
cp $(4)/reports/vt_cells.rpt $(HANDOFF)/vt_cells_$(3).rpt
cp $(1)/reports/eco_spares.rpt $(HANDOFF)/eco_spares_$(3).rpt
cp $(1)/revision_files.txt $(HANDOFF)/revision_files_$(3).txt
endef

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(PNR_BUILD)/$(level)/final.gds $(PNR_BUILD)/$(level)/spef.done) \
  $(PNR_BUILD)/kva_bank/kva_bank.lef $(ECO_BUILD)/kva_top/final.gds $(ECO_BUILD)/kva_top/spef.done \
  $(TALL_DIR)/final.gds $(TALL_DIR)/spef.done $(TALL_ECO_DIR)/final.gds $(TALL_ECO_DIR)/spef.done \
  $(PNR_BUILD)/kva_bank_wide/final.gds $(PNR_BUILD)/kva_bank_wide/spef.done $(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef \
  $(WIDE_DIR)/final.gds $(WIDE_DIR)/spef.done $(WIDE_ECO_BANK_DIR)/final.gds $(WIDE_ECO_BANK_DIR)/spef.done \
  $(WIDE_ECO_BANK_DIR)/revision_files.txt $(WIDE_ECO_DIR)/final.gds $(WIDE_ECO_DIR)/spef.done \
  $(BANK_ECO_DIR)/final.gds $(BANK_ECO_DIR)/spef.done $(BANK_ECO_DIR)/revision_files.txt $(ECO2_DIR)/final.gds $(ECO2_DIR)/spef.done \
  $(ECO2_BUILD)/kva_bank/spef.done
	$(MAKE) cell-report CHECK_STAGE=final
	$(MAKE) cell-report-kva_top CHECK_STAGE=final PNR_BUILD=$(ECO_BUILD)
	$(MAKE) cell-report-kva_top CHECK_STAGE=final PNR_BUILD=$(TALL_BUILD)
	$(MAKE) cell-report-kva_top CHECK_STAGE=final PNR_BUILD=$(TALL_ECO_BUILD)
	$(MAKE) cell-report-kva_bank_wide cell-report-kva_top_wide
	$(MAKE) cell-report-kva_bank_wide WIDE_BANK_DIR=$(WIDE_ECO_BANK_DIR)
	$(MAKE) cell-report-kva_top_wide WIDE_TOP_BUILD=$(WIDE_ECO_BUILD) WIDE_BANK_DIR=$(WIDE_ECO_BANK_DIR)
	$(MAKE) cell-report CHECK_STAGE=final PNR_BUILD=$(ECO2_BUILD)
	$(MAKE) boundary-timing
	$(MAKE) boundary-timing PNR_BUILD=$(TALL_BUILD) BOUNDARY_BUILD=$(TALL_BUILD)/boundary
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  cp $(PNR_BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(PNR_BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(PNR_BUILD)/$$level/$$level.spef $(HANDOFF)/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/; \
	  cp $(PNR_BUILD)/$$level/reports/vt_cells.rpt $(HANDOFF)/vt_cells_$$level.rpt; \
	done
	cp $(PNR_BUILD)/kva_bank/kva_bank.lef $(PNR_BUILD)/kva_bank/kva_bank_ss.lib $(PNR_BUILD)/kva_bank/kva_bank_tt.lib \
	  $(PNR_BUILD)/kva_bank/kva_bank_ff.lib $(PNR_BUILD)/kva_bank/kva_bank_ss.latency \
	  $(PNR_BUILD)/kva_bank/kva_bank_tt.latency $(PNR_BUILD)/kva_bank/kva_bank_ff.latency $(HANDOFF)/
	cp lists/approved_cells.txt lists/removed_cells.txt scripts/cell_list.tcl $(HANDOFF)/
	cp $(BOUNDARY_BUILD)/boundary_timing.rpt $(HANDOFF)/
	cp $(ECO_BUILD)/kva_top/final.gds $(HANDOFF)/kva_top_eco.gds
	cp $(ECO_BUILD)/kva_top/final.v $(HANDOFF)/kva_top_eco.v
	cp $(ECO_BUILD)/kva_top/kva_top.spef $(HANDOFF)/kva_top_eco.spef
	cp $(ECO_BUILD)/kva_top/reports/vt_cells.rpt $(HANDOFF)/vt_cells_kva_top_eco.rpt
	cp $(ECO_BUILD)/kva_top/reports/eco_changes.rpt $(HANDOFF)/
	$(call handoff_top,$(TALL_DIR),$(TALL_DIR),kva_top_tall)
	cp $(TALL_BUILD)/boundary/boundary_timing.rpt $(HANDOFF)/boundary_timing_kva_top_tall.rpt
	$(call handoff_top,$(TALL_ECO_DIR),$(TALL_ECO_DIR),kva_top_tall_eco)
	cp $(PNR_BUILD)/kva_bank_wide/final.gds $(HANDOFF)/kva_bank_wide.gds
	cp $(PNR_BUILD)/kva_bank_wide/final.v $(HANDOFF)/kva_bank_wide.v
	cp $(PNR_BUILD)/kva_bank_wide/kva_bank_wide.spef $(HANDOFF)/kva_bank_wide.spef
	cp $(PNR_BUILD)/kva_bank_wide/kva_bank_wide.lef $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_ss.lib \
	  $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_tt.lib $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_ff.lib \
	  $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_ss.latency $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_tt.latency \
	  $(PNR_BUILD)/kva_bank_wide/kva_bank_wide_ff.latency $(HANDOFF)/
	cp $(PNR_BUILD)/kva_bank_wide/reports/vt_cells.rpt $(HANDOFF)/vt_cells_kva_bank_wide.rpt
	$(call handoff_top,$(WIDE_DIR),$(WIDE_DIR),kva_top_wide)
	$(call handoff_bank_revision,$(WIDE_ECO_BANK_DIR),kva_bank_wide,kva_bank_wide_eco,$(WIDE_ECO_BANK_DIR))
	$(call handoff_top,$(WIDE_ECO_DIR),$(WIDE_ECO_DIR),kva_top_wide_eco)
	cp $(WIDE_ECO_DIR)/reports/eco_spares.rpt $(HANDOFF)/eco_spares_kva_top_wide_eco.rpt
	$(call handoff_bank_revision,$(BANK_ECO_DIR),kva_bank,kva_bank_eco,$(ECO2_BUILD)/kva_bank)
	$(call handoff_top,$(ECO2_DIR),$(ECO2_DIR),kva_top_eco2)
	cp $(ECO2_DIR)/reports/eco_spares.rpt $(HANDOFF)/eco_spares_kva_top_eco2.rpt
	ls -l $(HANDOFF)

# Masks that the bank revision changes, read as the portrait revision's are
.PHONY: wide-eco-masks
wide-eco-masks: $(WIDE_ECO_BANK_DIR)/final.gds
	$(call revision_masks,kva_bank_wide_eco,wide_eco,signoff_wide_masks)

# Layouts held to the builds that released them: the levels of release 5.0 to R39's build by the
# checksums of their routed DEFs, the derivative levels to release 4.1's build (R34), and the landscape
# bank revision to release 5.1's build (R42); a revision is valid only on the exact base that it was
# made on. Release 5.2 changes the three shipping tops, so their lines in those lists are passed over.
RELEASED_LAYOUTS ?= runs/R34-layout-checksums.txt runs/R39-layout-checksums.txt runs/R42-layout-checksums.txt
RELEASED_CHANGED ?= build/tall_eco/kva_top/final.def build/wide_eco/kva_top/final.gds build/eco2/kva_top/final.def
released_layout_files := $(PNR_BUILD)/kva_bank/final.odb $(PNR_BUILD)/kva_top/final.odb $(ECO_BUILD)/kva_top/final.odb \
	$(TALL_DIR)/final.odb $(PNR_BUILD)/kva_bank_wide/final.odb $(WIDE_DIR)/final.odb \
	$(WIDE_ECO_BANK_DIR)/final.odb $(BANK_ECO_DIR)/final.odb
released_lines = cat $(RELEASED_LAYOUTS) | awk -v changed="$(RELEASED_CHANGED)" \
	'BEGIN { split(changed, names, " "); for (i in names) skip[names[i]] = 1 } !($$NF in skip)'

.PHONY: released-layouts released-layouts-fails
released-layouts: $(released_layout_files) scripts/gds_cell_check.py
	@for list in $(RELEASED_LAYOUTS); do test -f $$list || { echo "FAIL: $$list is missing"; exit 1; }; done
	@if grep -nvE '^(#|[0-9a-f]{32}  [^ ]+\.def$$|gds [^ ]+ [0-9a-f]{64}  [^ ]+\.gds$$)' $(RELEASED_LAYOUTS); then \
	  echo "FAIL: $(RELEASED_LAYOUTS) hold the lines above, which are neither a DEF checksum nor a GDS cell checksum"; exit 1; fi
	status=0; \
	$(released_lines) | grep -E '^[0-9a-f]{32}  ' | md5sum -c --strict || status=1; \
	$(released_lines) | grep '^gds ' | { failed=0; while read kind cell checksum layout; do \
	  python3 scripts/gds_cell_check.py --layout $$layout --cell $$cell --top --expect $$checksum || failed=1; \
	done; exit $$failed; } || status=1; \
	made=$$(printf '%s\n' $(patsubst %.odb,%.def,$(filter %.odb,$(released_layout_files))) $(filter %.gds,$(released_layout_files)) | sort); \
	held=$$($(released_lines) | grep -v '^#' | awk '{print $$NF}' | sort); \
	for layout in $$(comm -23 <(echo "$$made") <(echo "$$held")); do \
	  echo "released-layouts: $(RELEASED_LAYOUTS) hold no checksum for $$layout"; status=1; done; \
	for layout in $$(comm -13 <(echo "$$made") <(echo "$$held")); do \
	  echo "released-layouts: $(RELEASED_LAYOUTS) have an extra line for $$layout"; status=1; done; \
	if test $$status -eq 0; then echo "PASS: the released levels' layouts equal the builds that released them"; \
	else echo "FAIL: a released level's layout differs from the build that released it ($(RELEASED_LAYOUTS))"; exit 1; fi

# The release must refuse a list whose bank revision line names the base bank's DEF, a list whose GDS
# line names the base top's GDS, which holds the unrevised bank cell, a list with a garbled line, and
# lists whose kva_bank or kva_top_eco line names the 5.1 revision's DEF in the base's place
released_case = $(CHECKS_BUILD)/cases/released_layouts_$(1)
released_4_1 := runs/R34-layout-checksums.txt
released_5_0 := runs/R39-layout-checksums.txt
released_5_1 := runs/R42-layout-checksums.txt

released-layouts-fails: $(released_layout_files) $(BANK_ECO_DIR)/final.odb $(ECO2_DIR)/final.odb
	@mkdir -p $(CHECKS_BUILD)/cases
	sed 's#  build/kva_bank_wide_eco/final.def$$#  $(PNR_BUILD)/kva_bank_wide/final.def#' $(released_4_1) > $(call released_case,def).txt
	$(MAKE) --no-print-directory released-layouts RELEASED_LAYOUTS="$(call released_case,def).txt $(released_5_0) $(released_5_1)" \
	  > $(call released_case,def).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|released-layouts)|FAILED' $(call released_case,def).log; \
	if test $$status -ne 0 && grep -q "^$(PNR_BUILD)/kva_bank_wide/final.def: FAILED$$" $(call released_case,def).log \
	  && test $$(grep -c ': FAILED' $(call released_case,def).log) -eq 1 \
	  && grep -q "^released-layouts: .* hold no checksum for $(WIDE_ECO_BANK_DIR)/final.def$$" $(call released_case,def).log; \
	then echo "PASS: the release refused the base bank's DEF in the bank revision's place"; \
	else echo "FAIL: the release did not refuse the base bank's DEF in the bank revision's place"; exit 1; fi
	sed 's#  build/wide_eco/kva_top/final.gds$$#  $(WIDE_DIR)/final.gds#' $(released_4_1) > $(call released_case,gds).txt
	$(MAKE) --no-print-directory released-layouts RELEASED_LAYOUTS="$(call released_case,gds).txt $(released_5_0) $(released_5_1)" \
	  > $(call released_case,gds).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|released-layouts|GDS CELL)|FAILED' $(call released_case,gds).log; \
	if test $$status -ne 0 && grep -q "^GDS CELL FAIL: kva_top in $(WIDE_DIR)/final.gds has sha256 [0-9a-f]*, not the held " $(call released_case,gds).log \
	  && ! grep -q ': FAILED' $(call released_case,gds).log; \
	then echo "PASS: the release refused the base top's GDS in the top revision's place"; \
	else echo "FAIL: the release did not refuse the base top's GDS in the top revision's place"; exit 1; fi
	sed 's#^gds kva_top #gds #' $(released_4_1) > $(call released_case,garbled).txt
	$(MAKE) --no-print-directory released-layouts RELEASED_LAYOUTS="$(call released_case,garbled).txt $(released_5_0) $(released_5_1)" \
	  > $(call released_case,garbled).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(call released_case,garbled).log; \
	if test $$status -ne 0 && grep -q "^FAIL: .* hold the lines above, which are neither " $(call released_case,garbled).log; \
	then echo "PASS: the release refused a list with a line that it can't read"; \
	else echo "FAIL: the release did not refuse the garbled list"; exit 1; fi
	$(call released_swap_case,bank,build/kva_bank/final.def,$(BANK_ECO_DIR)/final.def,$(PNR_BUILD)/kva_bank/final.def,kva_bank)
	$(call released_swap_case,eco,build/eco/kva_top/final.def,$(ECO2_DIR)/final.def,$(ECO_BUILD)/kva_top/final.def,kva_top_eco)

# A 5.0 line that names the revision's DEF: the checksum fails on it, and the base's DEF has no line; the
# revision's DEF is not passed over as a changed layout here, and release 5.1's list is left out
released_swap_case = sed 's\#  $(2)$$\#  $(3)\#' $(released_5_0) > $(call released_case,$(1)).txt; \
	$(MAKE) --no-print-directory released-layouts RELEASED_LAYOUTS="$(released_4_1) $(call released_case,$(1)).txt" \
	  RELEASED_CHANGED="$(filter-out $(3),$(RELEASED_CHANGED))" \
	  > $(call released_case,$(1)).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|released-layouts)|FAILED' $(call released_case,$(1)).log; \
	if test $$status -ne 0 && grep -q "^$(3): FAILED$$" $(call released_case,$(1)).log \
	  && test $$(grep -c ': FAILED' $(call released_case,$(1)).log) -eq 1 \
	  && grep -q "^released-layouts: .* hold no checksum for $(4)$$" $(call released_case,$(1)).log; \
	then echo "PASS: the release refused the revision's DEF in the place of $(5)'s"; \
	else echo "FAIL: the release did not refuse the revision's DEF in the place of $(5)'s"; exit 1; fi

# Picture of the bank revision, each spare that it took and each changed register framed, with the
# wires of the nets that it names in white
runs/images/wide_eco_spares.png: $(WIDE_ECO_BANK_DIR)/final.odb flow/lib/eco_image.tcl
	@mkdir -p $(@D)
	{ tr ' ' '\n' < $(WIDE_ECO_BANK_DIR)/eco_spares_used.txt; \
	  for lane in 0 1 2 3; do echo "u_update.g_lane[$$lane].u_add.out_trunc[31]\$$_DFF_P_"; \
	  echo "u_update.g_lane[$$lane].u_add.add_nan\$$_DFF_P_"; done; } | grep . > $(WIDE_ECO_BANK_DIR)/eco_image_cells.txt
	QT_QPA_PLATFORM=offscreen PNR_BUILD_DIR=$(WIDE_ECO_BANK_DIR) IMAGE_CELLS=$(WIDE_ECO_BANK_DIR)/eco_image_cells.txt \
	  IMAGE_NAME=eco_spares IMAGE_MARGIN=4 IMAGE_SIGNAL=false IMAGE_RESOLUTION=0.05 IMAGE_NETS=$(WIDE_ECO_BANK_DIR)/eco_nets.txt \
	  IMAGE_LEFS="$(image_lefs_kva_bank_wide)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/eco_image.tcl
	convert $(WIDE_ECO_BANK_DIR)/eco_spares.png -fill none -stroke white -strokewidth 3 \
	  -draw "$$(cat $(WIDE_ECO_BANK_DIR)/eco_spares.wires)" -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(WIDE_ECO_BANK_DIR)/eco_spares.draw)" -resize 1000x -colors 64 $@
