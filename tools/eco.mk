# INGRESS_STALLS ECO: the patched sources, their synthesis and the ECO stage on the routed top

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_START := $(BUILD)
ECO_PATCHES := eco/ingress_stalls.patch
ECO_COPIED := rtl tb models constraints lists tools design.json

# Copy the sources and apply the patches
# The copy's design file names the patched files in the copy and every other file where it stands.
define apply_patches
rm -rf $(1)
mkdir -p $(1)
cp -r $(ECO_COPIED) $(1)/
for patch in $(2); do echo "Applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
for file in $$(sed -n 's#^+++ b/\([^\t ]*\).*#\1#p' $(2) | sort -u); do \
  sed -i -e "s#\"$$file\"#\"$(1)/$$file\"#" $(1)/design.json; done
touch $(1)/applied
endef

$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv) design.json tools/synth.tcl
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))

.PHONY: eco-src
eco-src:
	rm -f $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(ECO_SRC)/applied

# Synthesize a patched copy's top as the top is synthesized
define synth_patched
mkdir -p $(@D)
SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" BANK_LIB="$(BANK_LIB)" \
  $(GATESYN) $(1)/tools/synth.tcl kva_top $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log
endef

$(ECO_BUILD)/kva_top/synth.v: $(ECO_SRC)/applied
	$(call synth_patched,$(ECO_SRC))

# The bank is not patched, so the ECO build sees the same bank
$(ECO_BUILD)/kva_bank:
	mkdir -p $(ECO_BUILD)
	ln -sfn ../kva_bank $@

# ECO stage on the routed and extracted top
eco_run = DESIGN=$(1) PNR_BUILD_DIR=$(ECO_BUILD)/$(1) ECO_START_DIR=$(ECO_START)/$(1) ECO_NETLIST=$(2) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(LAYPNR) -threads $(PNR_THREADS) -log $(ECO_BUILD)/$(1)/$(3).log -exit flow/lib/$(3).tcl

$(ECO_BUILD)/kva_top/final.odb: $(ECO_START)/kva_top/final.odb $(ECO_START)/kva_top/spef.done \
  $(ECO_BUILD)/kva_top/synth.v flow/lib/eco.tcl flow/lib/eco_patch.tcl flow/kva_top/eco.tcl $(flow_library) | $(ECO_BUILD)/kva_bank
	$(call eco_run,kva_top,$(ECO_BUILD)/kva_top/synth.v,eco)

$(ECO_BUILD)/kva_top/spef.done: $(ECO_BUILD)/kva_top/final.odb flow/lib/spef.tcl
	$(call eco_run,kva_top,,spef)
	touch $@

$(ECO_BUILD)/kva_top/final.gds: $(ECO_BUILD)/kva_top/final.odb $(ECO_START)/kva_bank/final.gds flow/lib/stream.py
	$(STREAM_TOOL) -b -zz -r flow/lib/stream.py -rd design=kva_top -rd def=$(ECO_BUILD)/kva_top/final.def \
	  -rd lefs="$(stream_lefs_kva_top)" -rd gds="$(ECO_START)/kva_bank/final.gds" -rd out=$@ > $(ECO_BUILD)/kva_top/stream.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/kva_top/stream.log; exit 1; }
	tail -3 $(ECO_BUILD)/kva_top/stream.log

# The bank needs nothing: the stage says so and writes no layout
.PHONY: eco-kva_bank
eco-kva_bank: $(ECO_START)/kva_bank/final.odb | $(ECO_BUILD)/kva_bank
	mkdir -p $(ECO_BUILD)/reports
	DESIGN=kva_bank PNR_BUILD_DIR=$(ECO_BUILD)/reports/kva_bank ECO_START_DIR=$(ECO_START)/kva_bank ECO_NETLIST= \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit flow/lib/eco.tcl

# Release 3.1's stall counter: release 1.1's patch and then its own, on a copy of its own, so that
# the landscape tops keep release 1.1's counter
OPEN_BUILD := $(BUILD)/eco_open
OPEN_SRC := $(OPEN_BUILD)/src
OPEN_PATCHES := eco/ingress_stalls.patch eco/ingress_stalls_open.patch

$(OPEN_SRC)/applied: $(OPEN_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv) design.json tools/synth.tcl
	$(call apply_patches,$(OPEN_SRC),$(OPEN_PATCHES))

.PHONY: eco-open-src
eco-open-src:
	rm -f $(OPEN_SRC)/applied
	$(MAKE) --no-print-directory $(OPEN_SRC)/applied

$(OPEN_BUILD)/kva_top/synth.v: $(OPEN_SRC)/applied
	$(call synth_patched,$(OPEN_SRC))

# Release 4.1's NaN sum: both stall-counter patches and then the NaN patch, on a copy of its own that
# only the wide bank's revision and the top on it read
NAN_BUILD := $(BUILD)/eco_nan
NAN_SRC := $(NAN_BUILD)/src
NAN_PATCHES := $(OPEN_PATCHES) eco/nan_sign.patch

$(NAN_SRC)/applied: $(NAN_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv) design.json tools/synth.tcl
	$(call apply_patches,$(NAN_SRC),$(NAN_PATCHES))

.PHONY: eco-nan-src
eco-nan-src:
	rm -f $(NAN_SRC)/applied
	$(MAKE) --no-print-directory $(NAN_SRC)/applied

# Release 5.2's register-port reset mend, on copies of its own: after the NaN patch for the landscape
# and wide tops, and after the stall-counter patches for the portrait top
RESET_PATCH := eco/reg_reset.patch
RESET_BUILD := $(BUILD)/eco_reset
RESET_SRC := $(RESET_BUILD)/src
OPEN_RESET_BUILD := $(BUILD)/eco_open_reset
OPEN_RESET_SRC := $(OPEN_RESET_BUILD)/src

$(RESET_SRC)/applied: $(NAN_PATCHES) $(RESET_PATCH) $(RTL_SOURCES) $(wildcard tb/*.sv) design.json tools/synth.tcl
	$(call apply_patches,$(RESET_SRC),$(NAN_PATCHES) $(RESET_PATCH))

$(OPEN_RESET_SRC)/applied: $(OPEN_PATCHES) $(RESET_PATCH) $(RTL_SOURCES) $(wildcard tb/*.sv) design.json tools/synth.tcl
	$(call apply_patches,$(OPEN_RESET_SRC),$(OPEN_PATCHES) $(RESET_PATCH))

.PHONY: eco-reset-src eco-open-reset-src
eco-reset-src:
	rm -f $(RESET_SRC)/applied
	$(MAKE) --no-print-directory $(RESET_SRC)/applied

eco-open-reset-src:
	rm -f $(OPEN_RESET_SRC)/applied
	$(MAKE) --no-print-directory $(OPEN_RESET_SRC)/applied

# The three tops from them: landscape and portrait as the top is synthesized, the wide one with its define
$(RESET_BUILD)/kva_top/synth.v: $(RESET_SRC)/applied
	$(call synth_patched,$(RESET_SRC))

$(OPEN_RESET_BUILD)/kva_top/synth.v: $(OPEN_RESET_SRC)/applied
	$(call synth_patched,$(OPEN_RESET_SRC))

$(RESET_BUILD)/kva_top_wide/synth.v: $(RESET_SRC)/applied
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" BANK_LIB="$(BANK_LIB)" \
	  $(GATESYN) $(RESET_SRC)/tools/synth.tcl kva_top_wide $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log
