# Bank floorplan from its memory row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the memories by master and instance path
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set row_insts {}
set row_width 0.0
foreach entry $memory_row {
  lassign $entry master_name pattern orient gap
  set inst [find_macro $master_name $pattern]
  lappend row_insts [list $inst $orient $gap]
  set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
}

# Size the outline from the memory row and the south band
set macro_height [expr {double([[[lindex $row_insts 0 0] getMaster] getHeight]) / $dbu}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {ceil(($macro_height + $band_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "Bank outline: %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Make tracks and set routing layers
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the memories in one row along the north edge, west to east
# A mirrored memory (MY) has its pin edge on its east side, so each channel lies between an MY
# memory and the R0 memory east of it. place_macro puts the pins on the routing tracks, which the
# router needs to reach them.
set macro_top [expr {$core_margin + $core_height}]
set macro_orient {}
set x $core_margin
foreach entry $row_insts {
  lassign $entry inst orient gap
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$macro_top - $height}]] -orientation $orient
  $inst setPlacementStatus FIRM
  dict set macro_orient [$inst getName] $orient
  set x [expr {$x + $width + $gap}]
}

# Cut rows at the macros and insert taps
set macro_halo 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 20 -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the ports along the south edge in data-flow order
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_south_pins {ports layer from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $position 0] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set south_ports [concat \
  pair_valid [bus_bits pair_data 128] [bus_bits pair_set 8] [bus_bits pair_workers 12] pair_credit \
  result_valid result_emit [bus_bits result_data 186] result_credit \
  sweep_valid [bus_bits sweep_job 4] [bus_bits sweep_workers 12] idle table_empty \
  clk rst_n \
  scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
set pin_margin 2.0
place_south_pins $south_ports M5 $pin_margin [expr {$die_width - $pin_margin}]

# Build the power grid
# Straps of M5 cross the memories, which block only M1 to M4, and pick up their M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -macro -cells $memory_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
pdngen
