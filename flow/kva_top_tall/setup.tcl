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

# Keep routing 0.1 um off the keep-out's edges
# Rebuilt on the bank with islands, the router ran an M3 wire of the emit queue with its centre line
# 45 nm under the keep-out's south edge, inside the floorplan check's margin, as on kva_top_wide.
set keep_out_route_margin 0.1

# Placement
set place_density 0.5

# Spare-cell islands, one about every 25 um over the north band, the corridor and the east column
source [file join $project_dir flow lib spare_mix.tcl]

# Find the three regions of islands from the placed banks and the keep-out
# The channels between the banks have none: the one between the bank rows holds only port and
# balancing buffers under the layout's tightest routing.
proc spare_regions {} {
  global die_width die_height monitor_size keep_out_rule bank_cell spare_row_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_cell} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set array_east [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu)}]
  set array_north [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu)}]
  set keep_out_x [expr {$die_width - max([lindex $monitor_size 0], [lindex $keep_out_rule 0] * $die_width)}]
  set keep_out_y [expr {$die_height - max([lindex $monitor_size 1], [lindex $keep_out_rule 1] * $die_height)}]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set regions [list \
    [list band $core_x0 $array_north $keep_out_x $core_y1] \
    [list corridor $keep_out_x $array_north $core_x1 $keep_out_y] \
    [list east $array_east $core_y0 $core_x1 $array_north]]

  # Add the channel between the bank rows where a level asks for it
  if {[info exists spare_row_channel] && $spare_row_channel} {
    set array_west [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu)}]
    set south_top [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]] / double($dbu)}]
    set north_bottom [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]] / double($dbu)}]
    lappend regions [list rows $array_west $south_top $array_east $north_bottom]
  }
  return $regions
}

# End no scan chain on a spare flop, whose output would meet the scan port with no buffer
lappend scan_avoid_last spare_*

# Make the islands after the timing-driven placement, so that each takes the clock of the flops that
# stay around it
# Made before it, spare_40 took reg_clk from the register port's flops, which that placement then moved
# away from the east column.
set spares_after_timing_placement 1

# Stop each bank's clock delay below its target, as on the landscape top
set bank_clock_undershoot 1
