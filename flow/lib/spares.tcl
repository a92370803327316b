# Spare-cell islands

# Centres of an even grid over a region, about one pitch apart
proc spare_grid {region pitch} {
  lassign $region name x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]

  # Take the level's own grid of each region where it derives one
  if {[info exists ::spare_grid_by_region] && $::spare_grid_by_region} {
    lassign [spare_region_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}]] columns rows
  }

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] $region]
    }
  }
  return $points
}

# Collect the fixed cells of each row, by the row's lower edge
proc fixed_cells_by_row {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Find the free site nearest to a point for a cell of a width, among rows inside a region
proc nearest_free_site {taken rows width x y region} {
  global dbu
  lassign $region - x0 y0 x1 y1
  set best {}
  set best_cost {}
  foreach row $rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($row_y - $y) > 3.0 || [$box yMin] < $y0 * $dbu || [$box yMax] > $y1 * $dbu} {
      continue
    }
    set low [expr {max([$box xMin], round($x0 * $dbu))}]
    set high [expr {min([$box xMax], round($x1 * $dbu))}]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]

    # Walk the gaps between the row's fixed cells
    set edges [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    lappend edges [list $high $high]
    set from $low
    foreach edge $edges {
      lassign $edge taken_low taken_high
      set to [expr {min($taken_low, $high)}]
      set start [expr {round($x * $dbu - $width / 2.0)}]
      set start [expr {max($from, min($start, $to - $width))}]
      set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      if {$start >= $from && $start + $width <= $to} {
        set cost [expr {abs(($start + $width / 2.0) / $dbu - $x) + abs($row_y - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row $start]
          set best_cost $cost
        }
      }
      set from [expr {max($from, $taken_high)}]
    }
  }
  return $best
}

# Find the clock of most of the flops nearest to a point
proc nearest_clock {flops x y count} {
  set distances {}
  foreach entry $flops {
    lassign $entry clock flop_x flop_y
    lappend distances [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $clock]
  }
  set votes {}
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$count - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best {}
  dict for {clock total} $votes {
    if {$best eq "" || $total > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# Make an island of spare cells at each grid point of the regions, fixed in place, gates tied and
# their outputs open, flops on the clock of the logic around them
# The islands are made after the first global placement so that their flops join the scan chains.
# They are FIXED, since the later placement, repair and the tree's legalization move any cell that
# is only PLACED. The gates and tie nets are dont_touch. The flops are not, because the tree builder
# stops on a dont_touch flop.
proc place_spare_islands {regions pitch cells scan_enable_port report_file} {
  global dbu
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set taken [fixed_cells_by_row]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  # Note the clock and place of every scan flop
  set flops {}
  dict for {clock insts} [scan_flops_by_clock] {
    foreach inst $insts {
      set box [$inst getBBox]
      lappend flops [list $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }

  set points {}
  foreach region $regions {
    set points [concat $points [spare_grid $region $pitch]]
  }
  set channel [open $report_file w]
  puts $channel "# island region grid_x grid_y x y clock cells (spare cells by master, written by the placement stage)"
  set index 0
  set total 0
  foreach point $points {
    lassign $point region_name grid_x grid_y region
    set island [format spare_%02d $index]

    # Move an island along its region where the level names an offset for it
    set x $grid_x
    set y $grid_y
    if {[info exists ::spare_offsets] && [dict exists $::spare_offsets $island]} {
      lassign [dict get $::spare_offsets $island] offset_x offset_y
      set x [expr {$x + $offset_x}]
      set y [expr {$y + $offset_y}]
    }
    set clock [nearest_clock $flops $x $y 16]
    set clock_net [[$block findBTerm $clock] getNet]
    set tie_net [odb::dbNet_create $block ${island}_tie]
    set tie_pins {}
    set gates {}
    set boxes {}

    # Place the widest cells first, each on the free site nearest to the grid point
    set order {}
    foreach entry $cells {
      lassign $entry role master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        close $channel
        flow_fail "spare master $master_name is missing"
      }
      lappend order [list $role $master [$master getWidth]]
    }
    foreach entry [lsort -integer -decreasing -index 2 $order] {
      lassign $entry role master width
      set site [nearest_free_site $taken $rows $width $x $y $region]
      if {$site eq ""} {
        close $channel
        flow_fail "no free site for $island $role near [format {%.1f %.1f} $x $y]"
      }
      lassign $site row start
      set box [$row getBBox]
      set inst [odb::dbInst_create $block $master ${island}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $start [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken [$box yMin] [list $start [expr {$start + $width}]]
      lappend boxes [list $start [$box yMin] [expr {$start + $width}] [$box yMax]]

      # Tie every input, put the flops on the clock and the scan enable
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        if {[string match SDFH* [$master getName]]} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $enable_net }
            D { $iterm connect $tie_net }
          }
        } elseif {[string match TIE* [$master getName]]} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDFH* [$master getName]]} {
        lappend gates [$inst getName]
      }
    }
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets [$tie_net getName]]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set lowest [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set highest [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set center_x [expr {($left + $right) / 2.0 / $dbu}]
    set center_y [expr {($lowest + $highest) / 2.0 / $dbu}]
    puts $channel [format "%s %s %.2f %.2f %.2f %.2f %s %d" $island $region_name $grid_x $grid_y $center_x $center_y $clock [llength $cells]]
    incr total [llength $cells]
    incr index
  }
  close $channel
  global_connect

  puts "Spare islands: $index islands, $total cells, written to $report_file"
}

# Splice each spare flop into a chain of its clock, just before the chained flop nearest to it
# The chains stay as they were stitched before the timing-driven placement, so that the placement and
# the repairs after it see the scan nets that they would see without islands. A spare flop never ends
# a chain this way.
proc splice_spare_flops {chain_ports} {
  set block [ord::get_db_block]

  # Note the place and chain of every chained flop
  set chained {}
  dict for {clock indices} $chain_ports {
    foreach index $indices {
      lassign [trace_scan_chain $index] entries fault
      if {$fault ne ""} {
        flow_fail "scan chain $index: $fault"
      }
      foreach entry $entries {
        set inst [lindex $entry 0]
        if {$inst ne "end"} {
          set box [$inst getBBox]
          dict lappend chained $clock [list $inst $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }

  set added {}
  dict for {clock insts} [scan_flops_by_clock] {
    foreach inst $insts {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      if {![dict exists $chained $clock]} {
        flow_fail "spare flop [$inst getName] is on $clock, which has no chain"
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      foreach entry [dict get $chained $clock] {
        lassign $entry other index other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $index]
        }
      }
      lassign $best - next index

      # Take over the next flop's scan input and drive it from the spare
      set next_input [$next findITerm SI]
      set net [$next_input getNet]
      $next_input disconnect
      [$inst findITerm SI] connect $net
      set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $output
      $next_input connect $output
      dict incr added $index
    }
  }
  dict for {index count} [lsort -stride 2 -integer -index 0 $added] {
    puts "Scan chain $index: $count spare flops spliced in"
  }
}
