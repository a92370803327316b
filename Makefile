# Fruitage-KVA build

SHELL := bash
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/flow.mk

.PHONY: place lists lists-check

place: pnr-place

# Approved cell list
lists/approved_cells.txt lists/removed_cells.txt: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl

lists-check:
	tclsh scripts/cell_list.tcl --check
