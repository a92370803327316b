# Fruitage-KVA build

SHELL := bash
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/flow.mk
include tools/equiv.mk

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

# Testbench with mutants
mutants:
	for level in $(LEVELS); do $(SIGNOFF_CMD) signoff/$$level.toml --only lock,design,bench,mutants || exit 1; done

# Constraints and taps of both placed levels
early: pnr-place
	for level in $(LEVELS); do $(SIGNOFF_CMD) signoff/$$level.toml --early build/$$level/2_place.def || exit 1; done

# Landing checks
ci: lists-check
	$(MAKE) mutants
	$(MAKE) pnr-place
	$(MAKE) equiv-kva_bank
	$(MAKE) early
	$(MAKE) pnr-check

# Layout picture of the README
doc/images/kva_top_placed.png: build/kva_top/kva_top_2_place.png
	convert build/kva_top/2_place.png -resize 560x $@
