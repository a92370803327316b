# Portrait top floorplan: the bank array in the south-west, the north band above it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
source [file join $flow_dir top_floorplan.tcl]
find_top_macros

# Size the die, 1.2 times as tall as wide
initialize_top_floorplan

# Keep the north-east corner free for the process monitor
# The keep-out holds both the monitor and the rule's rectangle, so it takes the wider and the taller.
set keep_out_width [expr {max([lindex $monitor_size 0], [lindex $keep_out_rule 0] * $die_width)}]
set keep_out_height [expr {max([lindex $monitor_size 1], [lindex $keep_out_rule 1] * $die_height)}]
set keep_out_x [expr {$die_width - $keep_out_width}]
set keep_out_y [expr {$die_height - $keep_out_height}]
keep_out_north_east $keep_out_x $keep_out_y

# Place the banks as a 2 by 2 array from the south-west corner, mirrored about x so that their
# port edges face north: bank 0 north-west, 1 north-east, 2 south-west, 3 south-east
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set south_y $south_margin
set north_y [expr {$south_y + $bank_height + $bank_channel}]
set east_x [expr {$west_margin + $bank_width + $bank_channel}]
set array_east [expr {$east_x + $bank_width}]
set band_y [expr {$north_y + $bank_height}]
set macro_orient {}
place_banks [list [list $west_margin $north_y] [list $east_x $north_y] [list $west_margin $south_y] [list $east_x $south_y]] MX
puts [format "Bank array: %.2f x %.2f um from %.2f %.2f; north band from y %.2f, east column %.2f um" \
  [expr {$array_east - $west_margin}] [expr {$band_y - $south_y}] $west_margin $south_y $band_y \
  [expr {$core_margin + $core_width - $array_east}]]
if {$array_east > $die_width - $core_margin} {
  flow_fail "the bank array reaches past the core"
}
if {$band_y > $keep_out_y} {
  flow_fail "the bank array reaches into the keep-out's rows"
}

# Rows only where the router reaches a cell: beside the bank rows and below the array, rows are kept
# in the east column alone
# West of the array, under it and in the channel between the bank columns the banks take every layer
# up to M6 beside a cell. The channel between the bank rows keeps its rows, for the south banks' port
# buffers. In the channel between the columns, repair buffers pulled the south banks' buses off M7 over
# the north banks into a detour through the channel.
set macro_halo 1.08
set array_rows [list [list [dbu $core_margin] [dbu [expr {$south_y + $bank_height}]]] \
  [list [dbu $north_y] [dbu $band_y]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  foreach span $array_rows {
    if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set step [$site getWidth]
  set start [expr {[lindex $origin 0] + (([dbu [expr {$array_east + $macro_halo}]] - [lindex $origin 0] + $step - 1) / $step) * $step}]
  set sites [expr {([$box xMax] - $start) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [lindex $origin 1] $orient HORIZONTAL $sites $step
}

# Stand the queue memories in three columns at the band's east end, above the corridor, pins facing
# west to the logic
# The corridor's wires enter the band between the bank array and the keep-out's south edge, so no memory
# stands in that height. Three columns fit above it: the emit queue's two east columns are the nearest
# to the corridor and the egress pins, since emit_ready into them is the landscape top's least setup,
# and the spill queue's column stands west of them. Each column leaves a channel for the pins of the
# column east of it and their hold buffers.
set memory_width [expr {double([[[lindex $emit_memories 0] getMaster] getWidth]) / $dbu}]
set memory_gap 2.16
set memory_y [expr {$keep_out_y + $macro_halo}]
set column_x [expr {$keep_out_x - $macro_halo - $memory_width}]
set memory_top 0.0
# Each column stands where an M5 track runs through the middle of the memories' pins, 12 nm inside
# the west edge: with the track near the pin's east end, the router's vias met the memory's supply rails
# beside the pins and left spacing faults at every pin of the column.
set m5 [$tech findLayer M5]
set m5_pitch [expr {double([$m5 getPitch]) / $dbu}]
set m5_offset [expr {double([$m5 getOffset]) / $dbu}]
set pin_middle 0.012
foreach column [list [lrange $emit_memories 0 1] [lrange $emit_memories 2 2] $spill_memories] {
  set column_x [expr {$m5_offset - $pin_middle + floor(($column_x + $pin_middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
  set top [stack_memories $column $column_x $memory_y $memory_gap]
  puts [format "Memories: column at x %.2f from y %.2f to %.2f" $column_x $memory_y $top]
  set memory_top [expr {max($memory_top, $top)}]
  set column_x [expr {$column_x - $memory_column_gap - $memory_width}]
}
if {$memory_top > $die_height - $core_margin} {
  flow_fail "the queue memories reach past the core"
}

# Cut rows at the macros and insert taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 20 -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ingress on the west edge beside the north band
place_pin_row $ingress_ports M4 west [expr {$band_y + 2.0}] [expr {$die_height - 2.0}]

# Spill and emit on the east edge between the bank array and the keep-out, on M4 and M6
lassign $egress_pin_span egress_from egress_to
if {$egress_from < $band_y || $egress_to > $keep_out_y} {
  flow_fail "the egress pins reach past the band's edge or into the keep-out"
}
place_pin_rows_on_layers [concat $spill_ports $emit_ports] {M4 M6} east $egress_from $egress_to

# Register port on the south edge in the east column, on M3 and M5
place_pin_rows_on_layers $register_ports {M5 M3} south [expr {$array_east + 0.5}] [expr {$die_width - $core_margin - 0.5}]

# Clock, reset and scan on the north edge west of the keep-out, the clock above the band's middle
set middle [expr {$keep_out_x / 2}]
place_pin_row {clk rst_n} M5 north [expr {$middle - 5.0}] $middle
place_pin_row $scan_ports M5 north [expr {$middle + 5.0}] [expr {$middle + 35.0}]

# Build the power grid with a second VSS strap in each M7 pitch, and dense M5 straps over the emit memories
# The bump columns of this outline leave the emit memories about 22 um from the nearest VSS column.
build_top_grid $macro_halo 1 fakeregfile_64x64

# Bank 3's wires to the east end of bank 1 run west along the channel between the rows
# M7 is the only layer over a bank. Kept off bank 1 east of the keep-out's x, the south banks' buses
# reach the band west of the corridor, which carries bank 1's own east pins, the egress and the register port.
# The obstruction follows the grid, whose M7 straps over bank 1 stay.
odb::dbObstruction_create $block [$tech findLayer M7] \
  [dbu $keep_out_x] [dbu $north_y] [dbu $array_east] [dbu $band_y]
