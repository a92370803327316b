# Wide-accumulator portrait top clock tree: that of the portrait top

source [file join $project_dir flow kva_top_tall clock.tcl]
