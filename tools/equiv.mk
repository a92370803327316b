# Equivalence rules: placed netlists against the RTL

EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

equiv_run = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	tclsh tools/equiv.tcl $(1) $(2) $(SYNTH_BUILD)/$(1)/stages $(EQUIV_BUILD)/$(3)

.PHONY: equiv equiv-kva_bank equiv-kva_top equiv-fails
equiv: equiv-kva_bank equiv-kva_top

# Prove one placed level, with kva_bank a black box in the top
.PHONY: equiv-kva_bank_wide
equiv-kva_bank equiv-kva_top equiv-kva_bank_wide: equiv-%: $(PNR_BUILD)/%/2_place.odb $(RTL_SOURCES) tools/equiv.tcl
	$(call equiv_run,$*,$(PNR_BUILD)/$*/2_place.v,$*)

# The check must find a difference in a bank with one XOR turned into an XNOR
equiv-fails: $(PNR_BUILD)/kva_bank/2_place.odb $(RTL_SOURCES) tools/equiv.tcl tests/cases/equiv_bad_netlist.tcl
	@mkdir -p $(EQUIV_BUILD)/cases
	tclsh tests/cases/equiv_bad_netlist.tcl $(PNR_BUILD)/kva_bank/2_place.v $(EQUIV_BUILD)/cases/kva_bank_xnor.v
	$(call equiv_run,kva_bank,$(EQUIV_BUILD)/cases/kva_bank_xnor.v,kva_bank_xnor); status=$$?; \
	if test $$status -eq 1; then echo "PASS: the equivalence check refused the altered bank"; \
	else echo "FAIL: the equivalence check gave exit $$status on the altered bank, not a difference"; exit 1; fi
