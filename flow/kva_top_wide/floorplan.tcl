# Wide-accumulator portrait top floorplan: that of the portrait top

source [file join $project_dir flow kva_top_tall floorplan.tcl]
