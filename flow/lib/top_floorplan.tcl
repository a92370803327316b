# Floorplan steps of both top levels: macros, the keep-out, port rows and the power grid

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Find the partitions and memories by master and instance path
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Find the four banks and the five queue memories, or stop
proc find_top_macros {} {
  global banks spill_memories emit_memories bank_cell
  set banks [find_macros $bank_cell {^u_bank[0-3]$}]
  set spill_memories [find_macros fakeregfile_128x64 {u_spill_queue\.}]
  set emit_memories [find_macros fakeregfile_64x64 {u_emit_queue\.}]
  if {[llength $banks] != 4 || [llength $spill_memories] != 2 || [llength $emit_memories] != 3} {
    flow_fail "expected 4 banks, 2 spill and 3 emit memories, found [llength $banks], [llength $spill_memories] and [llength $emit_memories]"
  }
}

# Lay out the rows of the die with the core margin
proc initialize_top_floorplan {} {
  global die_width die_height core_margin core_width core_height min_routing_layer max_routing_layer platform_dir
  set row_height 0.27
  set site_width 0.054
  set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source [file join $platform_dir openRoad make_tracks.tcl]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# Keep the north-east corner free for the process monitor, from x0 y0 to the die's corner
# A placement blockage and routing obstructions on M1 to M7. Rows are cut 1.08 um short of it,
# so that no tap lands in it and every rail keeps its vias.
# A level may widen the routing obstructions by keep_out_route_margin beyond the keep-out's edges.
proc keep_out_north_east {x0 y0} {
  global die_width die_height keep_out_route_margin
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  puts [format "Top outline: %.2f x %.2f um, keep-out from %.2f %.2f um" $die_width $die_height $x0 $y0]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $die_width] [dbu $die_height]
  set margin [expr {[info exists keep_out_route_margin] ? $keep_out_route_margin : 0.0}]
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] [dbu $die_width] [dbu $die_height]
  }
  set row_end_x [dbu [expr {$x0 - 1.08}]]
  set row_end_y [dbu [expr {$y0 - 1.08}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_end_y || [$box xMax] <= $row_end_x} {
      continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {($row_end_x - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Place each bank at its location in the orientation given, fixed
proc place_banks {locations orient} {
  global banks macro_orient
  foreach inst $banks location $locations {
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
    $inst setPlacementStatus FIRM
    dict set macro_orient [$inst getName] $orient
  }
}

# Stack memories upwards from x y with a gap between them, fixed in R0; return the y above the last
proc stack_memories {insts x y gap} {
  global macro_orient dbu
  foreach inst $insts {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    dict set macro_orient [$inst getName] R0
    set y [expr {$y + $height + $gap}]
  }
  return $y
}

# Ports
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread ports evenly over a stretch of one edge, from and to counted along the edge
proc place_pin_row {ports layer edge from to} {
  global die_width die_height
  set step [expr {double($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Alternate ports between two layers over one stretch of an edge
proc place_pin_rows_on_layers {ports layers edge from to} {
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set share {}
    for {set port $index} {$port < [llength $ports]} {incr port $count} {
      lappend share [lindex $ports $port]
    }
    place_pin_row $share [lindex $layers $index] $edge $from $to
  }
}

set ingress_ports [concat \
  pair0_valid [bus_bits pair0_data 128] pair0_ready \
  pair1_valid [bus_bits pair1_data 128] pair1_ready]
set spill_ports [concat spill_valid [bus_bits spill_data 128] spill_ready]
set emit_ports [concat emit_valid [bus_bits emit_data 192] emit_ready]
set register_ports [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr 6] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
set scan_ports [concat scan_en [bus_bits scan_in 24] [bus_bits scan_out 24]]

# Build the power grid
# M8 and M9 carry the supply. M7 straps cross the banks and drop onto their M6 supply pins.
# Each M7 pitch has one VSS strap and two VDD straps; extra_vss_m7 adds a second VSS strap in each pitch.
proc build_top_grid {macro_halo {extra_vss_m7 0} {dense_memories {}}} {
  global bank_cell
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.0
  # Add a second VDD strap in each M7 pitch
  # VDD has fewer bumps than VSS on the landscape top, and with one strap a pitch its drop at the east
  # memories exceeded the top's share.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset 6.32 -nets VDD
  if {$extra_vss_m7} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset 4.96 -nets VSS
  }
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name banks -macro -cells $bank_cell -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
  # Give the named memories M5 straps of both rails at twice the core's density
  # Over the portrait top's emit memories the core's two straps of each rail fed a memory through too
  # few vias from its M4 rails, which set the worst VSS drop.
  if {[llength $dense_memories]} {
    define_pdn_grid -name dense_memories -macro -cells $dense_memories -grid_over_boundary \
      -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
    add_pdn_stripe -grid dense_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
    add_pdn_connect -grid dense_memories -layers {M4 M5}
    add_pdn_connect -grid dense_memories -layers {M5 M6}
  }
  define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
  add_pdn_connect -grid memories -layers {M4 M5}
  pdngen
}
