# Metal-only ECO stage on spare cells

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]
# The change's connection lists, each the level's own or one that levels share in the flow library
# A list gives its connections in eco_connections, or finds them on the start's layout in a proc
# eco_connections_of_layout, and names its islands in eco_islands, or one island by eco_island_clock and
# eco_island_anchor as the lists of release 3.1 do. Islands are taken in the order of the lists. A list
# may also name, in eco_join_layers, the lowest layer on which a net may join its held wiring, or the
# lowest and the highest.
set listed_islands {}
set listed_join_layers {}
set listed_connections {}
set layout_queries {}
foreach change $::env(ECO_CHANGE) {
  set change_list [file join $flow_dir .. $flow_level $change.tcl]
  if {![file exists $change_list]} {
    set change_list [file join $flow_dir $change.tcl]
  }
  unset -nocomplain eco_islands eco_connections eco_island_clock eco_island_anchor eco_join_layers
  source $change_list
  if {[info exists eco_join_layers]} {
    set listed_join_layers [dict merge $listed_join_layers $eco_join_layers]
  }
  if {[info exists eco_island_anchor]} {
    dict set eco_islands "" [list $eco_island_clock $eco_island_anchor]
  }
  if {[info exists eco_islands]} {
    dict for {group place} $eco_islands {
      if {[dict exists $listed_islands $group]} {
        flow_fail "two connection lists name the island group '$group'"
      }
      dict set listed_islands $group $place
    }
  }
  if {[info exists eco_connections]} {
    set listed_connections [concat $listed_connections $eco_connections]
  }
  if {[llength [info procs eco_connections_of_layout]]} {
    set query eco_connections_of_${change}
    rename eco_connections_of_layout $query
    lappend layout_queries $query
  }
}
set eco_islands $listed_islands
set eco_connections $listed_connections

# Every connection of the change, the listed ones first
proc eco_all_connections {block} {
  global listed_connections layout_queries
  set connections $listed_connections
  foreach query $layout_queries {
    set connections [concat $connections [$query $block]]
  }
  return $connections
}

set start_dir [file normalize $::env(ECO_START_DIR)]
# The island list of the start, or of the layout whose islands the start keeps where the start's own
# stage wrote none
if {[info exists ::env(ECO_ISLANDS)] && $::env(ECO_ISLANDS) ne ""} {
  set islands_file [file normalize $::env(ECO_ISLANDS)]
} else {
  set islands_file [file join $start_dir spare_islands.txt]
}
set phase $::env(ECO_PHASE)
set change_report [file join $report_dir eco_spares.rpt]
set routed_def [file join $build_dir eco_routed.def]
set nets_file [file join $build_dir eco_nets.txt]

# The sign-off goal on rerouted nets, which the connection list must meet exactly
set channel [open $::env(ECO_SIGNOFF_CONFIG)]
set config [read $channel]
close $channel
if {![regexp {figure = "nets_rerouted"\s*\nmax = (\d+)} $config -> eco_nets_named]} {
  flow_fail "$::env(ECO_SIGNOFF_CONFIG) has no nets_rerouted goal"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Find an instance of the design, or a spare of a group's island
proc eco_inst {reference} {
  global eco_island_of
  set block [ord::get_db_block]
  lassign $reference kind name group
  if {$kind eq "spare"} {
    if {![dict exists $eco_island_of $group]} {
      flow_fail "no island for the spares of group '$group'"
    }
    set full "[dict get $eco_island_of $group]_$name"
  } else {
    set full $name
  }
  set inst [$block findInst $full]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[plain [$candidate getName]] eq $full} {
        return $candidate
      }
    }
    flow_fail "no instance $full"
  }
  return $inst
}

proc eco_iterm {reference pin} {
  set inst [eco_inst $reference]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

# List the layers and vias of a net's wiring
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# Copy a net's wiring into special wires of the same net, so that the router keeps it
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# The layers that a metal-only change may touch: routing layers up to the held top and their vias
proc allowed_layer {name} {
  global eco_top_layer
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $eco_top_layer] getRoutingLevel]
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] <= $top}]
  }
  set upper [$layer getUpperLayer]
  return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= $top}]
}

# Whether a net's new wiring runs along its held wiring on one layer for more than two wire widths,
# which the check of the spliced layout reads as an overlap
proc overlaps_held {net} {
  set held {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set limit [expr {2 * [$layer getWidth]}]
    foreach box $held {
      lassign $box name x0 y0 x1 y1
      if {$name ne [$layer getName]} {
        continue
      }
      set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
      set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
      if {$dx > 0 && $dy > 0 && max($dx, $dy) > $limit} {
        return 1
      }
    }
  }
  return 0
}

# The layers on which the router lays the change's new wires: those that may change, or fewer where
# the list names a lower top (eco_route_top_layer), as when a higher layer changes only because a net's
# old wire leaves it
proc routable_layer {name} {
  global eco_top_layer eco_route_top_layer
  set tech [ord::get_db_tech]
  set top [expr {[info exists eco_route_top_layer] ? $eco_route_top_layer : $eco_top_layer}]
  return [expr {[allowed_layer $name] && [[$tech findLayer $name] getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]}]
}

# Take the island of a clock nearest to the cell that the change names, leaving out those already taken
proc nearest_island {clock anchor taken} {
  global islands_file
  set channel [open $islands_file]
  set lines [split [read $channel] \n]
  close $channel
  set box [[eco_inst $anchor] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set best {}
  foreach line $lines {
    if {[regexp {^#} $line] || [llength $line] != 8} {
      continue
    }
    lassign $line island - - - island_x island_y island_clock
    set distance [expr {hypot($island_x - $x, $island_y - $y)}]
    if {[lsearch -exact $taken $island] >= 0} {
      continue
    }
    if {$island_clock eq $clock && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $island $distance]
    }
  }
  if {$best eq ""} {
    flow_fail "no spare island on $clock"
  }
  puts [format "ECO: island %s on %s, %.1f um from %s" [lindex $best 0] $clock [lindex $best 1] [plain [lindex $anchor 1]]]
  return [lindex $best 0]
}

if {$phase ne "route"} {
  set channel [open [file join $build_dir eco_island.txt]]
  set eco_island_of [string trim [read $channel]]
  close $channel
}

if {$phase eq "route"} {
  read_physical_views
  read_def [file join $start_dir final.def]
  set block [ord::get_db_block]
  # A list that finds its taps by query builds its connections on the start's layout
  set eco_connections [eco_all_connections $block]
  set eco_island_of {}
  set island_ties {}
  # A group placed with the word shared may take an island that an earlier group took, for spares
  # that the earlier group leaves
  dict for {group place} $eco_islands {
    lassign $place clock anchor sharing
    set taken [expr {$sharing eq "shared" ? {} : [dict values $eco_island_of]}]
    set island [nearest_island $clock $anchor $taken]
    dict set eco_island_of $group $island
    set tie [$block findNet ${island}_tie]
    if {$tie eq "NULL"} {
      flow_fail "island $island has no tie net"
    }
    dict set island_ties $group $tie
  }
  set channel [open [file join $build_dir eco_island.txt] w]
  puts $channel $eco_island_of
  close $channel

  # Take each spare for one group only
  set spare_group {}
  foreach connection $eco_connections {
    set reference [lindex $connection 0]
    if {[lindex $reference 0] ne "spare"} {
      continue
    }
    set spare [plain [[eco_inst $reference] getName]]
    set group [lindex $reference 2]
    if {[dict exists $spare_group $spare] && [dict get $spare_group $spare] ne $group} {
      flow_fail "spare $spare is taken by the groups '[dict get $spare_group $spare]' and '$group'"
    }
    dict set spare_group $spare $group
  }

  # Resolve every connection against the start before changing any
  set changes {}
  set new_nets {}
  foreach connection $eco_connections {
    lassign $connection reference pin target
    set iterm [eco_iterm $reference $pin]
    set old [$iterm getNet]
    lassign $target kind name detail
    switch $kind {
      new { dict set new_nets $name 1; set net "new:$name" }
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          flow_fail "no net $name"
        }
      }
      pin {
        set net [[eco_iterm $name $detail] getNet]
        if {$net eq "NULL"} {
          flow_fail "[plain [[[eco_iterm $name $detail] getInst] getName]]/$detail has no net"
        }
      }
      default { flow_fail "unknown target $target" }
    }
    if {[lindex $reference 0] eq "spare"} {
      set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
      if {$input && $old ne [dict get $island_ties [lindex $reference 2]]} {
        flow_fail "spare input [plain [[$iterm getInst] getName]]/$pin is not on its tie"
      }
      if {!$input && $old ne "NULL"} {
        flow_fail "spare output [plain [[$iterm getInst] getName]]/$pin is not open"
      }
    }
    lappend changes [list $iterm $old $net]
  }

  # Name the nets that change: the targets and the nets that lose a pin
  set gaining {}
  set losing {}
  foreach change $changes {
    lassign $change iterm old net
    if {![string match new:* $net]} {
      dict set gaining [$net getName] $net
    }
    if {$old ne "NULL"} {
      dict set losing [$old getName] $old
    }
  }
  set touched [lsort -unique [concat [dict keys $gaining] [dict keys $losing] [dict keys $new_nets]]]
  set named [llength $touched]
  if {$named != $eco_nets_named} {
    flow_fail "the connections name $named nets, not the $eco_nets_named that the sign-off goal allows"
  }

  # A net that loses a pin is routed anew, so it must lie on the layers that may change
  dict for {name net} $losing {
    foreach layer [wire_layers $net] {
      if {![allowed_layer $layer]} {
        flow_fail "net [plain $name] loses a pin and has wires on $layer"
      }
    }
  }

  # Name the spares that the change takes
  set used {}
  foreach connection $eco_connections {
    if {[lindex $connection 0 0] eq "spare"} {
      dict set used [plain [[eco_inst [lindex $connection 0]] getName]] 1
    }
  }
  set channel [open [file join $build_dir eco_spares_used.txt] w]
  puts $channel [join [dict keys $used] " "]
  close $channel

  # Report the start of each touched net
  set channel [open $change_report w]
  puts $channel "Metal-only ECO on the spares of [join [dict values $eco_island_of] {, }] (written by the ECO stage)"
  puts $channel ""
  puts $channel "Spare cells used:"
  foreach name [lsort [dict keys $used]] {
    set inst [eco_inst [list cell $name]]
    set box [$inst getBBox]
    puts $channel [format "  %-24s %-22s at %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  puts $channel ""
  puts $channel "Connections:"
  foreach change $changes {
    lassign $change iterm old net
    set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set from [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}]
    set to [expr {[string match new:* $net] ? "[string range $net 4 end] (new)" : [plain [$net getName]]}]
    puts $channel [format "  %-40s %s -> %s" $pin $from $to]
  }
  puts $channel ""
  puts $channel "Nets named ($named):"
  foreach name $touched {
    if {[dict exists $new_nets $name]} {
      puts $channel "  [plain $name]: new"
    } else {
      set net [$block findNet $name]
      set how [expr {[dict exists $losing $name] ? "loses a pin, routed anew" : "gains a pin, its wiring held"}]
      puts $channel "  [plain $name]: $how; start wiring on [join [wire_layers $net] {, }]"
    }
  }
  close $channel

  # Change the connections
  foreach change $changes {
    lassign $change iterm old net
    if {[string match new:* $net]} {
      set name [string range $net 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    [$iterm getInst] setDoNotTouch 0
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
  }

  # Note the points of each gaining net's wiring, where a new wire can join it, and the vias at which
  # a layer's wire is only a landing between a via below and a via above
  set min_layer [[ord::get_db_tech] findLayer $min_routing_layer]
  set wire_points {}
  set via_landings {}
  dict for {name net} $gaining {
    set landings {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        lappend landings [list [[$via getBottomLayer] getName] above $via_x $via_y] \
          [list [[$via getTopLayer] getName] below $via_x $via_y]
      }
    }
    dict set via_landings $name $landings
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [concat [list [$decoder getLayer]] [lrange [$decoder getPoint] 0 1]]
      }
    }
    dict set wire_points $name $points
  }

  # Hold every other net's wiring as special wires, and a gaining net's start wiring in its own
  # special wires
  # The router keeps special wiring as it stands, and reroutes and moves any regular wire.
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [lsearch -exact $touched $name] >= 0 && ![dict exists $gaining $name]} {
      continue
    }
    if {[dict exists $losing $name]} {
      continue
    }
    incr shapes [hold_wiring $net]
    if {[lsearch -exact $touched $name] < 0} {
      $net setSpecial
      incr held
    }
  }
  dict for {name net} $losing {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $held nets held with $shapes shapes; $named nets to route"

  # Route a gaining net only from its new pins to the nearest wire that it has on a layer that may
  # change: the start pins leave the net while it is routed, and a pin on that wire stands in for them
  # The router connects every pin of a net anew and does not count the net's held wiring as joined.
  set start_pins_of {}
  dict for {name net} $gaining {
    if {[dict exists $losing $name]} {
      continue
    }
    set start_pins {}
    foreach iterm [$net getITerms] {
      set new 0
      foreach change $changes {
        lassign $change changed - target
        if {$changed eq $iterm && $target eq $net} {
          set new 1
        }
      }
      if {!$new} {
        lappend start_pins $iterm
      }
    }
    dict set start_pins_of $name $start_pins
  }
  # A net that the router leaves without wiring gets one more route, with its stand-in pin kept off
  # the landings of stacked vias, where a pin can leave the router no room to join it
  # A net whose new wire runs along its held wire there gets one more route with that point left out.
  set off_landings {}
  set off_points [dict map {name start_pins} $start_pins_of {list}]
  for {set attempt 1} {1} {incr attempt} {
    set tap_points {}
    set taps {}
    dict for {name start_pins} $start_pins_of {
      set net [dict get $gaining $name]
      set new_pins {}
      foreach change $changes {
        lassign $change iterm old target
        if {$target eq $net} {
          lappend new_pins $iterm
        }
      }
      set x 0
      set y 0
      foreach iterm $new_pins {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
      }
      # Join on the layer that the list names for the net, or above, where a join in a crowded row
      # ended on a held wire's end
      set bottom $min_layer
      set highest ""
      if {[dict exists $listed_join_layers [plain $name]]} {
        set join_layers [dict get $listed_join_layers [plain $name]]
        set bottom [[ord::get_db_tech] findLayer [lindex $join_layers 0]]
        if {[llength $join_layers] > 1} {
          set highest [[ord::get_db_tech] findLayer [lindex $join_layers 1]]
        }
      }
      set nearest {}
      foreach point [dict get $wire_points $name] {
        lassign $point layer point_x point_y
        if {![routable_layer [$layer getName]] || [$layer getRoutingLevel] < [$bottom getRoutingLevel]} {
          continue
        }
        if {$highest ne "" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
          continue
        }
        if {[lsearch -exact [dict get $off_points $name] [list [$layer getName] $point_x $point_y]] >= 0} {
          continue
        }
        if {[lsearch -exact $off_landings $name] >= 0} {
          set sides {}
          foreach landing [dict get $via_landings $name] {
            lassign $landing via_layer side via_x via_y
            if {$via_layer eq [$layer getName] && abs($via_x - $point_x) + abs($via_y - $point_y) <= [$layer getWidth]} {
              dict set sides $side 1
            }
          }
          if {[dict size $sides] == 2} {
            continue
          }
        }
        set distance [expr {hypot($point_x - $x, $point_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $layer $point_x $point_y [expr {[$layer getWidth] / 2}]]
        }
      }
      if {$nearest eq ""} {
        flow_fail "net [plain $name] has no held wire on a layer that may change"
      }
      foreach iterm $start_pins {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      set tap [odb::dbBTerm_create $net "eco_tap_[llength $taps]"]
      $tap setIoType INPUT
      # Make the stand-in pin a square of the layer's width on the point, so that the new wire ends
      # where the held wire has a point
      lassign $nearest distance layer end_x end_y half
      set tap_pin [odb::dbBPin_create $tap]
      odb::dbBox_create $tap_pin $layer [expr {$end_x - $half}] [expr {$end_y - $half}] [expr {$end_x + $half}] [expr {$end_y + $half}]
      $tap_pin setPlacementStatus PLACED
      lappend taps [list $net $tap $start_pins]
      dict set tap_points $name [list [$layer getName] $end_x $end_y]
      puts [format "ECO: net %s joins its %s wire at %.3f %.3f, %.2f um from its new pins" [plain $name] \
        [$layer getName] [expr {$end_x / 1000.0}] [expr {$end_y / 1000.0}] [expr {$distance / 1000.0}]]
    }

    # Route the touched nets on the layers that may change
    set_routing_layers -signal $min_routing_layer-[expr {[info exists eco_route_top_layer] ? $eco_route_top_layer : $eco_top_layer}]
    global_route -verbose
    detailed_route -output_drc [file join $report_dir eco_drc_routing.rpt] -droute_end_iter 64 -verbose 1
    # A net that the change leaves with its driver alone has nothing to route
    set unwired {}
    foreach name $touched {
      set net [$block findNet $name]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        lappend unwired $name
      }
    }
    set again [lmap name $unwired {expr {[dict exists $start_pins_of $name] && [lsearch -exact $off_landings $name] < 0 ? $name : [continue]}}]
    if {[llength $again] != [llength $unwired]} {
      flow_fail "net [plain [lindex $unwired 0]] has no wiring"
    }
    set along {}
    dict for {name start_pins} $start_pins_of {
      set net [dict get $gaining $name]
      if {[lsearch -exact $unwired $name] < 0 && [overlaps_held $net]} {
        if {$attempt > 3} {
          flow_fail "the new wire of net [plain $name] runs along its held wire after $attempt routes"
        }
        lappend along $name
      }
    }
    if {![llength $unwired] && ![llength $along]} {
      break
    }
    if {[llength $again]} {
      puts "ECO: the router left [join [lmap name $again {plain $name}] {, }] without wiring; route $attempt is undone and its stand-in pin kept off stacked vias"
    }
    foreach name $along {
      dict lappend off_points $name [dict get $tap_points $name]
      puts "ECO: the new wire of net [plain $name] runs along its held wire from [dict get $tap_points $name]; route $attempt is undone and that point left out"
    }
    foreach name $touched {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    foreach entry $taps {
      odb::dbBTerm_destroy [lindex $entry 1]
    }
    set off_landings [concat $off_landings $again]
  }
  set drc_report [file join $report_dir eco_drc.rpt]
  foreach name $touched {
    set net [$block findNet $name]
    foreach layer [wire_layers $net] {
      if {![allowed_layer $layer]} {
        flow_fail "the ECO routed net [plain $name] on $layer"
      }
    }
  }
  # Give the gaining nets their start pins back, and check the wiring with them
  # While the start pins were off their nets, their held wires read as shorts to them. The router
  # still reads a gaining net's new wire as a dead end and the net as open, since its held wiring is
  # special here: those two kinds are left to the check of the spliced layout.
  foreach entry $taps {
    lassign $entry net tap start_pins
    odb::dbBTerm_destroy $tap
    foreach iterm $start_pins {
      $iterm connect $net
    }
  }
  # The check can find no access point for a start pin that the held wiring of its neighbours hems in
  # (DRT-0073), because every held wire is fixed metal here. The check of the spliced layout, where the
  # wiring is ordinary again, then judges every net.
  set checked [expr {![catch {detailed_route -check_only -output_drc $drc_report -verbose 0} message]}]
  if {!$checked} {
    if {![string match *DRT-0073* $message]} {
      error $message
    }
    puts "ECO: the check with held wiring stopped ($message); the check of the spliced layout judges every net"
  } else {
    count_route_violations $drc_report
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    # Shapes of held nets are judged as special wires here, so a fault among held shapes and cells alone
    # is left to that check as well
    set violations 0
    set deferred 0
    set held_only 0
    foreach {- kind sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
      set gaining_only 1
      set touching 0
      foreach source $sources {
        set name ""
        regexp {^net:(.*)$} $source -> name
        if {$name eq "" || ![dict exists $gaining $name] || [dict exists $losing $name]} {
          set gaining_only 0
        }
        if {$name ne "" && [lsearch -exact $touched $name] >= 0} {
          set touching 1
        }
      }
      if {!$touching} {
        incr held_only
      } elseif {$gaining_only && $kind in {DeadEnd Open}} {
        incr deferred
      } else {
        incr violations
      }
    }
    if {$violations + $deferred + $held_only != [regexp -all -line {^\s*violation type} $text]} {
      flow_fail "can't read every violation in $drc_report"
    }
    if {$violations} {
      flow_fail "$violations routing violations on the ECO's nets, in $drc_report"
    }
    puts "ECO: left to the check of the spliced layout: $deferred dead ends and opens of gaining nets, $held_only faults among held shapes"
  }
  write_def $routed_def
  set channel [open $nets_file w]
  foreach name $touched {
    puts $channel "$name [expr {[dict exists $new_nets $name] ? "new" : [dict exists $losing $name] ? "anew" : "held"}]"
  }
  close $channel
  puts "ECO ROUTED: $named nets, [expr {$checked ? "$violations violations" : "checked in the spliced layout"}]"
}

# Save the spliced layout as the stage's database, DEF and netlist
if {$phase eq "save"} {
  read_physical_views
  read_def [file join $build_dir spliced.def]
  set block [ord::get_db_block]
  set channel [open $nets_file]
  set named [llength [split [string trim [read $channel]] \n]]
  close $channel
  check_placement -verbose -report_file_name [file join $report_dir check_placement_eco.rpt]

  # Check the routing of the whole spliced layout
  set drc_report [file join $report_dir eco_drc_spliced.rpt]
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set violations [count_route_violations $drc_report]
  if {$violations} {
    flow_fail "$violations routing violations in the spliced layout, in $drc_report"
  }
  write_db [file join $build_dir final.odb]
  write_def [file join $build_dir final.def]
  write_verilog [file join $build_dir final.v]

  # Keep the start's scan chains and islands beside the layout, which the change leaves as they are
  file copy -force [file join $start_dir scan_chains.txt] [file join $build_dir scan_chains.txt]
  file copy -force $islands_file [file join $build_dir spare_islands.txt]
  puts "ECO SAVED: [llength [$block getInsts]] cells, $named nets named"
}

# Time the new paths at both corners on the extracted layout
# The endpoints are the data inputs of the registers whose D pin the connection list names.
if {$phase eq "timing"} {
  set corners {ss ff}
  read_physical_views
  read_timing_views $corners
  read_db [file join $build_dir final.odb]
  set eco_connections [eco_all_connections [ord::get_db_block]]
  set ::clock_tree_built 1
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  set_analysis_conditions
  foreach corner $corners {
    read_spef -corner $corner [file join $build_dir $design.spef]
  }
  set registers {}
  foreach connection $eco_connections {
    lassign $connection reference pin
    set inst [eco_inst $reference]
    if {$pin eq "D" && [$inst findITerm CLK] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    flow_fail "the connection list names no register input to time"
  }
  set channel [open $change_report a]
  puts $channel ""
  if {[info exists ::env(ECO_TIMING_START)]} {
    puts $channel "The same endpoints on the start's extracted layout (func mode):"
  } else {
    puts $channel "New paths on the extracted layout (func mode):"
  }
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      foreach endpoint [lmap inst $registers {expr {"[plain [$inst getName]]/D"}}] {
        set path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -corner $corner]
        if {![llength $path]} {
          # On the base, a spare's input is still on its tie
          if {[info exists ::env(ECO_TIMING_START)] && [string match spare_* $endpoint]} {
            set line [format "  %-4s %-5s %-40s no path on the start" [string toupper $corner] $kind $endpoint]
            puts $line
            puts $channel $line
            continue
          }
          close $channel
          flow_fail "no $kind path to $endpoint at $corner"
        }
        set slack [get_property [lindex $path 0] slack]
        set line [format "  %-4s %-5s %-40s slack %7.1f ps" [string toupper $corner] $kind $endpoint $slack]
        puts $line
        puts $channel $line
      }
    }
  }
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    puts $channel "  clock leaf of [plain [$inst getName]]/CLK: [plain [$net getName]]"
  }
  close $channel
  puts "ECO TIMED"
}
