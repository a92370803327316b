# Top floorplan: the landscape outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
source [file join $flow_dir top_floorplan.tcl]
find_top_macros

# Size the die, 1.2 times as wide as tall
initialize_top_floorplan

# Keep the north-east corner, 0.2 W by 0.25 H, free for the process monitor
set keep_out_x [expr {0.8 * $die_width}]
set keep_out_y [expr {0.75 * $die_height}]
keep_out_north_east $keep_out_x $keep_out_y

# Place the banks as a 2 by 2 array in the west, above the south strip
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set north_y [expr {$core_margin + $core_height - $north_margin - $bank_height}]
set south_y [expr {$north_y - $bank_channel - $bank_height}]
set east_x [expr {$west_margin + $bank_width + $bank_channel}]
puts [format "South strip: %.2f um" [expr {$south_y - $core_margin}]]
set macro_orient {}
place_banks [list [list $west_margin $north_y] [list $east_x $north_y] [list $west_margin $south_y] [list $east_x $south_y]] R0
# Keep cells out of the strip west of the bank array, between the end caps of its short rows
# The router can't reach a cell there, since the banks take every layer up to M6 beside it.
set end_cap_width 0.108
odb::dbBlockage_create $block [dbu [expr {$core_margin + $end_cap_width}]] [dbu $south_y] \
  [dbu [expr {$west_margin - 1.08 - $end_cap_width}]] [dbu [expr {$north_y + $bank_height}]]
if {$east_x + $bank_width > $keep_out_x} {
  flow_fail "the bank array reaches past the west 80% of the die"
}

# Stack the queue memories in the east column, pins facing the column's logic
# A gap to the east edge leaves room for the egress registers and access to the port pins.
set egress_gap 12.0
set memory_x [expr {$core_margin + $core_width - $egress_gap - 8.36}]
set memory_y [stack_memories [concat $spill_memories $emit_memories] $memory_x 30.0 2.16]
if {$memory_y > $keep_out_y} {
  flow_fail "the queue memories reach into the keep-out"
}

# Cut rows at the macros and insert taps
set macro_halo 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 20 -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ingress on the west edge beside the south strip
set strip_top [expr {$south_y - 1.0}]
place_pin_row $ingress_ports M4 west 2.0 $strip_top

# Spill and emit on the east edge below the keep-out
set egress_split [expr {2.0 + ($keep_out_y - 4.0) * [llength $spill_ports] / ([llength $spill_ports] + [llength $emit_ports])}]
place_pin_row $spill_ports M4 east 2.0 $egress_split
place_pin_row $emit_ports M4 east $egress_split [expr {$keep_out_y - 2.0}]

# Register port at the middle of the south edge, clocks, resets and scan beside it
set middle [expr {$die_width / 2}]
place_pin_row $register_ports M5 south [expr {$middle - 15.0}] [expr {$middle + 15.0}]
place_pin_row {clk rst_n} M5 south [expr {$middle - 25.0}] [expr {$middle - 20.0}]
place_pin_row $scan_ports M5 south [expr {$middle + 20.0}] [expr {$middle + 40.0}]

# Build the power grid
build_top_grid $macro_halo
