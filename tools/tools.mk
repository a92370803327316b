# Tool commands and synthesis rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

BUILD ?= build
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# Synthesis settings
SYNTH_VTS ?= LVT RVT
SYNTH_EFFORT ?= medium
BANK_LIB ?=

# Synthesize one level from its RTL, functional constraints and cell list
$(BUILD)/%/synth.v: $(RTL_SOURCES) constraints/%.func.sdc lists/approved_cells.txt tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT="$(SYNTH_EFFORT)" BANK_LIB="$(BANK_LIB)" \
	  $(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(synth: |Note: \[FLOW-04[0-6]\])' $(@D)/synth.log

.PHONY: synth
synth: $(BUILD)/kva_bank/synth.v $(BUILD)/kva_top/synth.v
