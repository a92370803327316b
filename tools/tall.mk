# Portrait top: module kva_top from the patched sources, laid out with the flow files of kva_top_tall
# around the same build's banks

TALL_BUILD := $(BUILD)/tall
TALL_DIR := $(TALL_BUILD)/kva_top

tall_run = DESIGN=kva_top FLOW_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_DIR) NETLIST=$(TALL_DIR)/synth.v \
	PNR_SETTINGS=$(PNR_SETTINGS) $(PLACE_TOOL) -threads $(PNR_THREADS) -log $(TALL_DIR)/$(1)$(2).log -exit flow/lib/$(1).tcl

tall_flow_library := $(flow_library) flow/lib/top_setup.tcl flow/kva_top_tall/setup.tcl flow/lib/spare_mix.tcl

.PHONY: tall-place tall-cts tall-route tall-gds
.PRECIOUS: $(TALL_DIR)/1_floorplan.odb $(TALL_DIR)/2_place.odb $(TALL_DIR)/3_cts.odb $(TALL_DIR)/final.odb
tall-place: $(TALL_DIR)/2_place.odb
tall-cts: $(TALL_DIR)/3_cts.odb
tall-route: $(TALL_DIR)/final.odb
tall-gds: $(TALL_DIR)/final.gds

# The same build's bank, seen from the portrait top's build folder
$(TALL_BUILD)/kva_bank:
	mkdir -p $(TALL_BUILD)
	ln -sfn ../kva_bank $@

# The synthesis of the patched sources, which the ECO'd top also reads
$(TALL_DIR)/synth.v: $(ECO_BUILD)/kva_top/synth.v
	mkdir -p $(@D)
	cp $< $@

$(TALL_DIR)/1_floorplan.odb: $(TALL_DIR)/synth.v $(PNR_BUILD)/kva_bank/kva_bank.lef flow/lib/floorplan.tcl \
  flow/lib/top_floorplan.tcl flow/kva_top_tall/floorplan.tcl $(tall_flow_library) | $(TALL_BUILD)/kva_bank
	$(call tall_run,floorplan)

$(TALL_DIR)/2_place.odb: $(TALL_DIR)/1_floorplan.odb flow/lib/place.tcl $(tall_flow_library)
	$(call tall_run,place)

$(TALL_DIR)/3_cts.odb: $(TALL_DIR)/2_place.odb flow/lib/cts.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl $(tall_flow_library)
	$(call tall_run,cts)

$(TALL_DIR)/final.odb: $(TALL_DIR)/3_cts.odb flow/lib/route.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl $(tall_flow_library)
	$(call tall_run,route)

$(TALL_DIR)/spef.done: $(TALL_DIR)/final.odb flow/lib/spef.tcl
	$(call tall_run,spef)
	touch $@

$(TALL_DIR)/final.gds: $(TALL_DIR)/final.odb $(PNR_BUILD)/kva_bank/final.gds flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(TALL_DIR)/final.def \
	  -rd lefs="$(stream_lefs_kva_top)" -rd gds="$(PNR_BUILD)/kva_bank/final.gds" -rd out=$@ > $(TALL_DIR)/stream.log 2>&1 \
	  || { tail -20 $(TALL_DIR)/stream.log; exit 1; }
	tail -3 $(TALL_DIR)/stream.log

# Supply bumps of the portrait top from its floorplan's grid, pasted into signoff/kva_top_tall_bumps.toml
# A bump whose pad covers no M7 strap of its rail, as over the keep-out, is left out.
.PHONY: tall-bumps
tall-bumps: $(TALL_DIR)/1_floorplan.odb flow/lib/bumps.tcl
	BUMP_PITCH=50 BUMP_PAD=16 BUMP_LAYER=M9 BUMP_FEED_LAYER=M7 BUMP_LEFS="$(image_lefs_kva_top)" \
	BUMP_DEF=$(TALL_DIR)/1_floorplan.def BUMP_OUT=$(TALL_DIR)/bumps.toml \
	$(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/bumps.tcl

# Layout pictures
$(TALL_DIR)/%.png: $(TALL_DIR)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=kva_top PNR_BUILD_DIR=$(TALL_DIR) IMAGE_STAGE=$* IMAGE_RESOLUTION=0.25 \
	IMAGE_LEFS="$(image_lefs_kva_top)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/lib/image.tcl

# Floorplan, keep-out, pin, bank orientation and scan targets of the portrait top, on its placed
# and its routed DEF
.PHONY: tall-check tall-check-final tall-check-fails
tall_check = CHECK_STAGE=$(2) DESIGN=kva_top CHECK_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_DIR) CHECK_DEF=$(1) \
	CHECK_LEFS="$(image_lefs_kva_top)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl

tall-check: $(TALL_DIR)/2_place.odb
	$(call tall_check,$(TALL_DIR)/2_place.def,2_place)

tall-check-final: $(TALL_DIR)/final.odb
	$(call tall_check,$(TALL_DIR)/final.def,final)

# The check must fail on a portrait top with a cell in the strip x 212 to 265 um, y 238.5 to 251.75 um,
# which the keep-out rule's rectangle covers and the monitor's does not
tall-check-fails: $(TALL_DIR)/2_place.odb
	tclsh tests/cases/floorplan_strip_cell.tcl $(TALL_DIR)/2_place.def $(TALL_DIR)/strip_cell.def
	$(call tall_check,$(TALL_DIR)/strip_cell.def,2_place) > $(TALL_DIR)/strip_cell.log 2>&1; status=$$?; \
	grep -E '^(MISS|FLOORPLAN)' $(TALL_DIR)/strip_cell.log; \
	if test $$status -ne 0 && grep -q "^MISS: .* lies in the keep-out (rule, 0.2 W by 0.25 H)$$" $(TALL_DIR)/strip_cell.log \
	  && ! grep -q "lies in the keep-out (monitor)" $(TALL_DIR)/strip_cell.log; \
	then echo "PASS: the floorplan check refused a cell in the strip that only the rule's rectangle covers"; \
	else echo "FAIL: the floorplan check did not refuse the cell in the strip"; exit 1; fi

# The check must fail on a portrait top with the spare-cell island of grid point east row 3 taken out
# (spare_37), whose point then stands empty and whose neighbours lose their island within 20 um
ISLAND_CASE_DIR ?= $(TALL_DIR)

.PHONY: tall-check-islands-fails
tall-check-islands-fails: $(TALL_DIR)/2_place.odb
	@mkdir -p $(ISLAND_CASE_DIR)
	tclsh tests/cases/floorplan_missing_island.tcl $(TALL_DIR)/2_place.def $(ISLAND_CASE_DIR)/missing_island.def spare_37
	$(call tall_check,$(ISLAND_CASE_DIR)/missing_island.def,2_place) > $(ISLAND_CASE_DIR)/missing_island.log 2>&1; status=$$?; \
	grep -E '^(MISS|Spare|FLOORPLAN)' $(ISLAND_CASE_DIR)/missing_island.log; \
	if test $$status -ne 0 && grep -q "^MISS: no spare island within 2.0 um of grid point east row 3 column 0 at " $(ISLAND_CASE_DIR)/missing_island.log \
	  && grep -q "^MISS: .* has no spare island within 20 um" $(ISLAND_CASE_DIR)/missing_island.log; \
	then echo "PASS: the floorplan check refused a portrait top with an island missing"; \
	else echo "FAIL: the floorplan check did not refuse the missing island"; exit 1; fi

# Static drop of the portrait top's placed floorplan before routing, with the banks and memories at
# the power that sign-off counts for them
DROP_STAGE ?= 2_place
.PHONY: tall-floorplan-drop
tall-floorplan-drop: $(TALL_DIR)/$(DROP_STAGE).odb flow/lib/floorplan_drop.tcl
	DROP_BANK_MW=$$(python3 -c "import json; print(json.load(open('$(BUILD)/signoff/kva_bank/report.json'))['figures']['power_mw'])") \
	DROP_MEMORY_MW=1.5 DROP_BUMPS=signoff/kva_top_tall_bumps.toml DROP_STAGE=$(DROP_STAGE) \
	DESIGN=kva_top FLOW_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(TALL_DIR)/drop_$(DROP_STAGE).log -exit flow/lib/floorplan_drop.tcl \
	  > /dev/null 2>&1; status=$$?; grep -E '^(Drop|DROP|FLOW FAIL)|Total ' $(TALL_DIR)/drop_$(DROP_STAGE).log; \
	test $$status -eq 0 && grep -q '^DROP DONE' $(TALL_DIR)/drop_$(DROP_STAGE).log

# Congestion map of the portrait top's global route: the router writes its guides from the
# clock-tree stage, and scripts/congestion_map.py draws the share of tracks used per 5 um tile
.PHONY: tall-congestion-map
tall-congestion-map: $(TALL_DIR)/3_cts.odb flow/lib/guides.tcl scripts/congestion_map.py
	DESIGN=kva_top FLOW_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -log $(TALL_DIR)/guides.log -exit flow/lib/guides.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(Global route|GUIDES|FLOW FAIL)' $(TALL_DIR)/guides.log; test $$status -eq 0
	python3 scripts/congestion_map.py --guides $(TALL_DIR)/3_cts.guides --def $(TALL_DIR)/3_cts.def \
	  --lef $(image_lefs_kva_top) --output $(TALL_DIR)/congestion_map.png

# Route, splice and save a metal-only ECO, given the stage's run macro, the start's folder and the ECO's
define eco_spares_layout
mkdir -p $(3)
$(call $(1),route) > /dev/null 2>&1; status=$$?; \
grep -E '^(ECO|FLOW FAIL)|Number of violations' $(3)/eco_route.log | tail -8; test $$status -eq 0
python3 flow/lib/def_splice.py --start $(2)/final.def --routed $(3)/eco_routed.def \
  --nets $(3)/eco_nets.txt --output $(3)/spliced.def
$(call $(1),save) > /dev/null 2>&1; status=$$?; \
grep -E '^(ECO|FLOW FAIL)' $(3)/eco_save.log; test $$status -eq 0
endef

# The portrait part of release 5.2, kva_top_tall_eco: laid out anew with the flow files of kva_top_tall
# from the copy with both stall-counter patches and the register-port reset mend, around the same
# build's banks, since no spare island stands near the portrait base's register core. Release 3.1's
# metal-only connection list (flow/kva_top_tall/eco_open.tcl) last built this level at 7457dbd.
TALL_ECO_BUILD := $(BUILD)/tall_eco
TALL_ECO_DIR := $(TALL_ECO_BUILD)/kva_top

tall_eco_run = DESIGN=kva_top FLOW_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_ECO_DIR) NETLIST=$(TALL_ECO_DIR)/synth.v \
	PNR_SETTINGS=$(PNR_SETTINGS) $(PLACE_TOOL) -threads $(PNR_THREADS) -log $(TALL_ECO_DIR)/$(1)$(2).log -exit flow/lib/$(1).tcl

.PHONY: tall-eco tall-eco-gds
.PRECIOUS: $(TALL_ECO_DIR)/1_floorplan.odb $(TALL_ECO_DIR)/2_place.odb $(TALL_ECO_DIR)/3_cts.odb $(TALL_ECO_DIR)/final.odb
tall-eco: $(TALL_ECO_DIR)/final.odb
tall-eco-gds: $(TALL_ECO_DIR)/final.gds

$(TALL_ECO_BUILD)/kva_bank:
	mkdir -p $(TALL_ECO_BUILD)
	ln -sfn ../kva_bank $@

$(TALL_ECO_DIR)/synth.v: $(OPEN_RESET_BUILD)/kva_top/synth.v
	mkdir -p $(@D)
	cp $< $@

$(TALL_ECO_DIR)/1_floorplan.odb: $(TALL_ECO_DIR)/synth.v $(PNR_BUILD)/kva_bank/kva_bank.lef flow/lib/floorplan.tcl \
  flow/lib/top_floorplan.tcl flow/kva_top_tall/floorplan.tcl $(tall_flow_library) | $(TALL_ECO_BUILD)/kva_bank
	$(call tall_eco_run,floorplan)

$(TALL_ECO_DIR)/2_place.odb: $(TALL_ECO_DIR)/1_floorplan.odb flow/lib/place.tcl $(tall_flow_library)
	$(call tall_eco_run,place)

$(TALL_ECO_DIR)/3_cts.odb: $(TALL_ECO_DIR)/2_place.odb flow/lib/cts.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl $(tall_flow_library)
	$(call tall_eco_run,cts)

$(TALL_ECO_DIR)/final.odb: $(TALL_ECO_DIR)/3_cts.odb flow/lib/route.tcl flow/lib/clocks.tcl flow/lib/ports.tcl \
  flow/kva_top_tall/clock.tcl $(tall_flow_library)
	$(call tall_eco_run,route)

$(TALL_ECO_DIR)/spef.done: $(TALL_ECO_DIR)/final.odb flow/lib/spef.tcl
	$(call tall_eco_run,spef)
	touch $@

$(TALL_ECO_DIR)/final.gds: $(TALL_ECO_DIR)/final.odb $(PNR_BUILD)/kva_bank/final.gds flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(TALL_ECO_DIR)/final.def \
	  -rd lefs="$(stream_lefs_kva_top)" -rd gds="$(PNR_BUILD)/kva_bank/final.gds" -rd out=$@ > $(TALL_ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(TALL_ECO_DIR)/stream.log; exit 1; }
	tail -3 $(TALL_ECO_DIR)/stream.log

# Floorplan, keep-out, pin, bank orientation, island and scan targets of the portrait part on its
# routed DEF
.PHONY: tall-eco-check-final
tall-eco-check-final: $(TALL_ECO_DIR)/final.odb
	CHECK_STAGE=final DESIGN=kva_top CHECK_LEVEL=kva_top_tall PNR_BUILD_DIR=$(TALL_ECO_DIR) CHECK_DEF=$(TALL_ECO_DIR)/final.def \
	  CHECK_LEFS="$(image_lefs_kva_top)" $(VIEW_TOOL) -threads $(PNR_THREADS) -no_init -exit scripts/check_floorplan.tcl
