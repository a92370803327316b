# Clock tree helpers

# Tell a register clock pin
proc register_clock_pin {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master_name]}]
}

# Disconnect the clock pins of the named macros and return {iterm net} pairs
proc detach_clock_pins {masters clock_pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin $clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Find the ungated, non-inverted nets of a clock tree that drive registers
# Returns {net {x y}} pairs, the place being that of the net's driver.
proc register_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net 0]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[register_clock_pin $iterm]} {
        set drives_registers 1
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV)} $master_name]} {
        continue
      }
      set step [regexp {^(CKINV|INV)} $master_name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inversions + $step}]
        }
      }
    }
    if {$drives_registers && $inversions % 2 == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
        lappend leaves $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $leaves
}

# Give each detached pin a buffer of its own, fed from the tree level above the nearest register leaf
# Hanging a memory on a leaf itself overloads the leaf buffer, while a buffer fed one level up
# arrives about when the leaf does.
proc hang_clock_pins {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves_by_root {}
  set count 0
  foreach entry $detached {
    lassign $entry iterm root_net
    set root_id [$root_net getId]
    if {![dict exists $leaves_by_root $root_id]} {
      dict set leaves_by_root $root_id [register_leaf_nets $root_net]
    }
    set leaves [dict get $leaves_by_root $root_id]
    if {![llength $leaves]} {
      flow_fail "clock net [$root_net getName] reaches no register leaf for [[$iterm getInst] getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach {net place} $leaves {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # Feed the new buffer from the leaf buffer's input, or from the leaf itself at the root
    set leaf_driver [[$best getFirstOutput] getInst]
    set master [$leaf_driver getMaster]
    set feed $best
    if {[regexp {^BUF} [$master getName]]} {
      set feed [[$leaf_driver findITerm A] getNet]
    } else {
      set master [[ord::get_db] findMaster [lindex $::clock_buffers end]]
    }
    $iterm connect $feed

    # Place the buffer beside the pin, on the channel side
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set x [expr {double($pin_x) / $dbu}]
    set y [expr {double($pin_y) / $dbu}]
    set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $pin_name] \
      -location [list $x $y] -buffer_name macro_clkbuf -net_name macro_clknet]
    incr count
    puts [format "Clock tree: %s behind a %s on %s, leaf driver %.1f um away" [string map {\\ ""} $pin_name] [$master getName] \
      [$feed getName] [expr {double($best_distance) / $dbu}]]
  }
  return $count
}

# Read the rising clock arrival at a pin, midway between early and late, from the clock's edge
proc clock_arrival {pin clock corner} {
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    flow_fail "no rising [get_name $clock] arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - $rise}]
}

# Report skew and insertion delay at each corner
proc report_clock_tree {label corners} {
  global report_dir
  set rpt [file join $report_dir clock_$label.rpt]
  set channel [open $rpt w]
  foreach corner $corners {
    tee -variable skew_log -quiet "report_clock_skew -corner $corner -digits 1"
    tee -variable latency_log -quiet "report_clock_latency -corner $corner -digits 1"
    puts $channel "Corner $corner\n$skew_log\n$latency_log"
    puts "Clock tree ($label, $corner):"
    puts $skew_log
    puts $latency_log
  }
  close $channel
}

# Report setup and hold at each corner
proc report_corner_timing {label corners} {
  global report_dir
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup_wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_wns [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    lappend lines [format "Timing (%s, %s): setup worst %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      > [file join $report_dir setup_${label}_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      > [file join $report_dir hold_${label}_$corner.rpt]
  }
  set channel [open [file join $report_dir summary_$label.rpt] w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# A place beside a pin of a macro, the distance given outside the macro's edge
# The pin's edge is read from the master and turned by the instance's orientation, so that a cell put
# there lands outside the macro however it is mirrored.
proc pin_outer_location {inst_name pin_name distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
    flow_fail "no pin $inst_name/$pin_name"
  }
  set master [$inst getMaster]
  set mbox [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set width [$master getWidth]
  set height [$master getHeight]
  set gaps [dict create \
    south [$mbox yMin] north [expr {$height - [$mbox yMax]}] \
    west [$mbox xMin] east [expr {$width - [$mbox xMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  set turns {R0 {} MX {south north north south} MY {west east east west} R180 {south north north south west east east west}}
  if {![dict exists $turns [$inst getOrient]]} {
    flow_fail "$inst_name is [$inst getOrient], which the clock script does not turn"
  }
  set turn [dict get $turns [$inst getOrient]]
  if {[dict exists $turn $edge]} {
    set edge [dict get $turn $edge]
  }
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  switch $edge {
    south { set y [expr {double([$box yMin]) / $dbu - $distance}] }
    north { set y [expr {double([$box yMax]) / $dbu + $distance}] }
    west { set x [expr {double([$box xMin]) / $dbu - $distance}] }
    east { set x [expr {double([$box xMax]) / $dbu + $distance}] }
  }
  return [list $x $y]
}

# Clock trees of a top level
proc build_top_clock_trees {} {
  global clock_buffers clock_root_buffer

  # Take the queue memories off the macro tree
  # The banks stay on it: the tree builder balances their clk pins by the insertion delay of their timing model.
  set memory_clock_pins [detach_clock_pins {fakeregfile_128x64 fakeregfile_64x64} {wclk rclk}]

  # Build the clk and reg_clk trees with bounded skew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 25 -max_slew 50

  # Hang the memories on the register tree
  hang_clock_pins $memory_clock_pins

  # Delay each bank's clock pin until its registers meet the top's on average
  # The tree builder balances a bank by the latest register in its timing model,
  # which left the banks' registers 60 to 75 ps ahead of the top's at SS.
  balance_bank_clocks ss
}

# Read the mean register clock arrival that the bank's views give for a corner
proc bank_latency {corner} {
  global bank_dir bank_cell
  set path [file join $bank_dir ${bank_cell}_$corner.latency]
  if {![file readable $path]} {
    flow_fail "the bank's clock latency $path can't be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^clk (-?[0-9.]+)$} $text -> latency]} {
    flow_fail "no clk latency in $path"
  }
  return $latency
}

proc balance_bank_clocks {corner} {
  global clock_buffers
  set delay_cell [lindex $clock_buffers 0]
  set bank_latency [bank_latency $corner]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock [lindex [get_clocks clk] 0]

  # Take the top's mean as the port budgets do, from the helper that the constraints source
  set top_mean [mean_clock_arrival clk $corner]
  set target [expr {$top_mean - $bank_latency}]
  puts [format "Clock tree: top registers at %.1f ps, bank registers %.1f ps behind the pin, pin target %.1f ps" \
    $top_mean $bank_latency $target]

  # Add buffers in front of each bank's pin while that brings it nearer its target, or, where the level
  # asks for it, while a whole buffer still fits under the target
  foreach bank [lsort [lmap cell [get_cells u_bank*] { get_name $cell }]] {
    set pin [get_pins $bank/clk]
    set arrival [clock_arrival $pin $clock $corner]
    set location [pin_outer_location $bank clk 1.0]
    set start $arrival
    set step 15.0
    set added 0
    set reach [expr {[info exists ::bank_clock_undershoot] && $::bank_clock_undershoot ? 1.0 : 0.5}]
    while {$target - $arrival > $step * $reach} {
      if {$added == 12} {
        flow_fail "$bank/clk still arrives at $arrival ps after 12 buffers, against $target ps"
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name bank_clock_delay -net_name bank_clock_delay
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_arrival $pin $clock $corner]
      set step [expr {max($arrival - $previous, 1.0)}]
      incr added
    }
    puts [format "Clock tree: %s/clk from %.1f to %.1f ps with %d buffers" $bank $start $arrival $added]

    # Stop on a pin that the tree already clocks later than its target, since buffers can't take delay away
    if {$arrival - $target > $step} {
      flow_fail [format "%s/clk arrives %.1f ps after its target" $bank [expr {$arrival - $target}]]
    }
  }
}
