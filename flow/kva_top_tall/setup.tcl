# Portrait top settings: the outline 1.2 times as tall as wide

source [file join $project_dir flow lib top_setup.tcl]

# Outline
set die_width 265.0
set die_height 318.0
set core_margin 1.08
set bank_channel 10.0
set west_margin 3.0
set south_margin 3.0

# Keep-out for the process monitor at the north-east corner
# It holds the monitor (63.6 by 66.25 um) and the specification's rule on this outline, a fifth of the
# width by a quarter of the height (53.0 by 79.5 um), so it is 63.6 by 79.5 um.
set monitor_size {63.6 66.25}
set keep_out_rule {0.2 0.25}

# Queue memories at the band's east end, in columns with a channel for the pins and hold buffers of
# the column east of each
set memory_column_gap 12.0

# Egress pins on the east edge, between the bank array and the keep-out
set egress_pin_span {216.0 237.5}

# Placement
set place_density 0.5
