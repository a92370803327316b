# Layout rules: floorplan, scan and placement with laypnr, pictures with openroad

PNR_BUILD ?= build
SYNTH_BUILD ?= build
PNR_THREADS ?= 4
PLACE_TOOL ?= laypnr
VIEW_TOOL ?= openroad
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

pnr_run = DESIGN=$(1) PNR_BUILD_DIR=$(PNR_BUILD)/$(1) NETLIST=$(SYNTH_BUILD)/$(1)/synth.v \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(PNR_BUILD)/$(1)/$(2)$(3).log -exit flow/lib/$(2).tcl

image_lefs_kva_bank := $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef
image_lefs_kva_top := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
	$(PNR_BUILD)/kva_bank/kva_bank.lef

.PHONY: pnr-place pnr-views pnr-images pnr-check pnr-check-fails
.PRECIOUS: $(PNR_BUILD)/%/1_floorplan.odb $(PNR_BUILD)/%/2_place.odb
pnr-place: $(PNR_BUILD)/kva_bank/2_place.odb $(PNR_BUILD)/kva_top/2_place.odb
pnr-views: $(PNR_BUILD)/kva_bank/kva_bank.lef
pnr-images: $(PNR_BUILD)/kva_bank/2_place.png $(PNR_BUILD)/kva_top/2_place.png
pnr-check: pnr-check-kva_bank pnr-check-kva_top

# Floorplan, scan swap and grid
flow_library := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/scan.tcl

$(PNR_BUILD)/%/1_floorplan.odb: $(SYNTH_BUILD)/%/synth.v flow/lib/floorplan.tcl flow/%/floorplan.tcl flow/%/setup.tcl $(flow_library)
	@mkdir -p $(PNR_BUILD)/$*
	$(call pnr_run,$*,floorplan)

$(PNR_BUILD)/kva_top/1_floorplan.odb: $(PNR_BUILD)/kva_bank/kva_bank.lef

# Placement, stitching and repair
$(PNR_BUILD)/%/2_place.odb: $(PNR_BUILD)/%/1_floorplan.odb flow/lib/place.tcl $(flow_library)
	$(call pnr_run,$*,place)

# Shift-mode constraints on the placed block
.PHONY: pnr-shift-%
pnr-shift-%: $(PNR_BUILD)/%/2_place.odb
	$(call pnr_run,$*,shift)

# Bank abstract and one timing model per corner, each in its own session
$(PNR_BUILD)/kva_bank/kva_bank.lef: $(PNR_BUILD)/kva_bank/2_place.odb flow/lib/views.tcl
	VIEW_CORNER=ff $(call pnr_run,kva_bank,views,_ff)
	VIEW_CORNER=tt $(call pnr_run,kva_bank,views,_tt)
	VIEW_CORNER=ss $(call pnr_run,kva_bank,views,_ss)

# Layout pictures
$(PNR_BUILD)/%/2_place.png: $(PNR_BUILD)/%/2_place.odb
	QT_QPA_PLATFORM=offscreen DESIGN=$* PNR_BUILD_DIR=$(PNR_BUILD)/$* IMAGE_STAGE=2_place \
	IMAGE_RESOLUTION=$(if $(filter kva_top,$*),0.25,0.1) IMAGE_LEFS="$(image_lefs_$*)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl

# Floorplan and scan targets on the placed DEF
.PHONY: pnr-check-%
pnr-check-%: $(PNR_BUILD)/%/2_place.odb
	DESIGN=$* PNR_BUILD_DIR=$(PNR_BUILD)/$* CHECK_DEF=$(PNR_BUILD)/$*/2_place.def CHECK_LEFS="$(image_lefs_$*)" \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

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
