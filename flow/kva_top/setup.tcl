# Top settings: the landscape outline

source [file join $project_dir flow lib top_setup.tcl]

# Outline
set die_width 318.0
set die_height 265.0
set core_margin 1.08
set bank_channel 10.0
set west_margin 3.0
set north_margin 3.0

# Placement
set place_density 0.5
