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

# Spare-cell islands over the south strip, the east column and the channels between the banks
source [file join $project_dir flow lib spare_mix.tcl]
set spare_reach 20.0
set spare_tolerance 2.0
set spare_grid_by_region 1

# Give both channels between the banks islands
# The clock-tree stage's global route with them has no overflow. The bank rows' channel uses 39% of its
# horizontal tracks (44% without islands) and the south half of the bank columns' channel 56% of its
# vertical ones (65% without).
set spare_channels {rows columns}

# Find the regions from the placed banks and the keep-out
# The east column runs from the core's south edge up to the keep-out, so that the strip stops at the
# bank array. A strip out to the core's east edge would have a grid point at x 303.7, y 36.9 um, on the
# memory stack at x 296.5 to 304.9 um. The east column's third grid column stands at x 306.4 um, 0.5 um
# clear of the stack's halo.
proc spare_regions {} {
  global die_width die_height bank_cell spare_channels
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_cell} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set array_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set west_x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set east_x0 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]]
  set south_y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
  set north_y0 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
  set keep_out_y [expr {0.75 * $die_height}]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set regions [list \
    [list strip $core_x0 $core_y0 $array_x1 $array_y0] \
    [list east $array_x1 $core_y0 $core_x1 $keep_out_y]]
  if {"rows" in $spare_channels} {
    lappend regions [list rows $array_x0 $south_y1 $array_x1 $north_y0]
  }
  if {"columns" in $spare_channels} {
    lappend regions [list columns_south $west_x1 $array_y0 $east_x0 $south_y1] \
      [list columns_north $west_x1 $north_y0 $east_x0 $array_y1]
  }
  return $regions
}

# Lay the fewest islands over a region that keep every point of it within reach
# On an even grid the corners of each grid cell lie farthest from an island, at half the cell's
# diagonal. An island's centre can stand up to the tolerance off its grid point, so the half diagonal
# is held to 18 um. A tie goes to the grid with fewer rows.
#   strip, 252.98 x 47.75 um: 10 x 2, pitch 25.30 x 23.88 um, 17.39 um at worst
#   east column, 62.81 x 197.67 um: 3 x 7, pitch 20.94 x 28.24 um, 17.58 um at worst
#   channel between the bank rows, 251.04 x 10.00 um: 8 x 1, pitch 31.38 x 10.00 um, 16.47 um at worst
#   channel between the bank columns, each half 9.98 x 100.98 um: 1 x 3, pitch 9.98 x 33.66 um, 17.55 um at worst
proc spare_region_grid {width height} {
  global spare_reach spare_tolerance
  set limit [expr {$spare_reach - $spare_tolerance}]
  set best {}
  for {set rows 1} {$best eq "" || $rows < [lindex $best 0] * [lindex $best 1]} {incr rows} {
    set half_y [expr {$height / (2.0 * $rows)}]
    if {$half_y >= $limit} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * sqrt($limit ** 2 - $half_y ** 2)))))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  return $best
}

# End no scan chain on a spare flop, whose output would meet the scan port with no buffer
lappend scan_avoid_last spare_*

# Make the islands after the timing-driven placement, so that each takes the clock of the flops that
# stay around it
set spares_after_timing_placement 1

# Stitch the chains before the timing-driven placement and splice the spare flops into them
# Placed for timing without the chains, this top put part of the emit queue's ready logic east of the
# memory stack and lost 24 ps on emit_ready at placement, islands or not. Stitching all chains again
# after the islands lost 23 ps at the first ingress port's ready flop instead.
set stitch_before_timing_placement 1

# Stop each bank's clock delay below its target
# The banks' registers sit about 10 ps later in the top than their timing model's mean says, and a last
# buffer past the target (about 27 ps a buffer) put them up to 32 ps behind the top's registers at SS.
# Flat timing's port budgets, which take the mean of all registers, then missed on the egress ports by
# 3.2 ps of setup into the spill memory and 3.4 ps of hold at emit_data.
set bank_clock_undershoot 1
