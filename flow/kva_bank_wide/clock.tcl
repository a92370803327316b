# Wide-accumulator bank clock tree: that of the bank

source [file join $project_dir flow kva_bank clock.tcl]
