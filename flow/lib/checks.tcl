# Common flow checks

# Fail on untimed endpoints, unclocked registers and loops
# The functional mode leaves the scan ports untimed on purpose, so with scan_ports_untimed set the
# scan outputs, the partitions' scan inputs and the first flop of each chain are listed but pass.
proc check_constraints {label {scan_ports_untimed 0}} {
  global report_dir
  tee -variable setup_log -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
  set channel [open [file join $report_dir check_setup_$label.rpt] w]
  puts $channel $setup_log
  close $channel
  set warnings {}
  set excused 0
  set section ""
  foreach line [split $setup_log \n] {
    if {[regexp {^Warning:} $line]} {
      set section $line
      if {![string match "*unconstrained endpoints*" $line] || !$scan_ports_untimed} {
        lappend warnings $line
      }
    } elseif {[string match "*unconstrained endpoints*" $section] && $scan_ports_untimed && [string trim $line] ne ""} {
      if {[scan_port_endpoint [string trim $line]]} {
        incr excused
      } else {
        lappend warnings "unconstrained endpoint [string trim $line]"
      }
    }
  }
  foreach warning $warnings {
    puts "  $warning"
  }
  if {[llength $warnings]} {
    flow_fail "check_setup ($label) found [llength $warnings] problems, see check_setup_$label.rpt"
  }
  if {$excused} {
    puts "Constraints ($label): $excused scan-port endpoints untimed in this mode, timed in scan shift"
  }
  puts "Constraints ($label): no unconstrained endpoint, unclocked register or loop"
}

# Tell a scan output port, a partition's scan input or the scan input of a chain's first flop
proc scan_port_endpoint {name} {
  if {[regexp {^scan_out\[[0-9]+\]$} $name]} {
    return 1
  }
  if {[regexp {^u_bank[0-3]/scan_in\[[0-9]+\]$} $name]} {
    return 1
  }
  if {![regexp {^(.*)/SI$} $name -> inst_name]} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string match scan_in* [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Check macros against the die, the grid, each other and their orientation
proc check_macros {expected_orient} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[dict exists $expected_orient $name] && [dict get $expected_orient $name] ne [$inst getOrient]} {
      lappend errors "$name is [$inst getOrient], expected [dict get $expected_orient $name]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach name [dict keys $expected_orient] {
    if {[$block findInst $name] eq "NULL"} {
      lappend errors "macro $name is missing"
    }
  }
  foreach error $errors {
    puts "  macro: $error"
  }
  if {[llength $errors]} {
    flow_fail "[llength $errors] macro placement faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Connect supplies and check both grids
proc check_supplies {} {
  global report_dir
  global_connect
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_pins
        if {$open_pins <= 5} {
          puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
      }
    }
  }
  if {$open_pins} {
    flow_fail "$open_pins supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $report_dir power_grid_$net.rpt]
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids whole"
}

# Report cell area over the free core area
proc report_utilization {label} {
  global report_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set line [format "Utilization (%s): %.1f%% (%d cells, %.0f um2 of cells and taps, %.0f um2 core less %.0f um2 macros)" \
    $label $utilization $cells $cell_area $core_area $macro_area]
  puts $line
  set channel [open [file join $report_dir utilization_$label.rpt] w]
  puts $channel $line
  close $channel
  return $utilization
}

# Fail on cells off the approved list
# Physical-only cells such as taps have no Liberty view, so the list cannot hold them: they are listed apart.
proc check_cell_list {approved} {
  global report_dir
  set block [ord::get_db_block]
  set off_list {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![dict exists $approved [$master getName]]} {
      dict incr off_list [$master getName]
    }
  }
  set channel [open [file join $report_dir cell_list.rpt] w]
  set logic {}
  dict for {name count} $off_list {
    if {[llength [get_lib_cells -quiet */$name]]} {
      lappend logic $name
      puts $channel "$name $count off the list"
    } else {
      puts $channel "$name $count physical only, no Liberty view"
      puts "Cell list: $count $name, physical only and so not on the list"
    }
  }
  close $channel
  if {[llength $logic]} {
    flow_fail "cells off the approved list: [join $logic {, }]"
  }
}

# Report setup timing at the loaded corner
proc report_setup_timing {label} {
  global report_dir
  set rpt [file join $report_dir timing_$label.rpt]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1
  tee -variable slack_log -quiet "report_worst_slack -max -digits 1"
  tee -variable tns_log -quiet "report_tns -max -digits 1"
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $slack_log] -> wns] || ![regexp {(-?[0-9.]+)\s*$} [string trim $tns_log] -> tns]} {
    flow_fail "could not read the slack from '$slack_log' and '$tns_log'"
  }
  set line "Timing ($label): worst slack $wns ps, TNS $tns ps"
  puts $line
  set channel [open [file join $report_dir summary_$label.rpt] w]
  puts $channel $line
  close $channel
}

# Fail on overflow in the global route's congestion report
proc check_global_route {route_log} {
  if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $route_log -> horizontal vertical overflow]} {
    flow_fail "could not read the overflow from the global route's congestion report"
  }
  puts "Global route: overflow $overflow ($horizontal horizontal, $vertical vertical)"
  if {$overflow > 0} {
    flow_fail "global route left an overflow of $overflow"
  }
}

# Count the violations in the router's report
proc count_route_violations {drc_report} {
  if {![file exists $drc_report]} {
    flow_fail "the router wrote no violation report $drc_report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "Detailed route: $violations violations"
  return $violations
}
