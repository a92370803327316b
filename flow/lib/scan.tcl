# Scan insertion

# Replace one instance by another master, keeping its name and nets
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$new_inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  return $new_inst
}

# Swap every plain flop for its scan twin
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      set output_pin QN
    } elseif {[regexp {^DFFHQx(4)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      set output_pin Q
    } elseif {[regexp {^(DFF|SDF|DH|DL)} $master_name]} {
      dict lappend kept $master_name [$inst getName]
      continue
    } else {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set output_net [[$inst findITerm $output_pin] getNet]
    set scan_inst [replace_master $inst $scan_master]
    [$scan_inst findITerm SE] connect $enable_net

    # Restore Q through an inverter, since the scan twin has only QN
    if {$output_pin eq "Q" && $output_net ne "NULL"} {
      set qn_net [odb::dbNet_create $block "[$scan_inst getName]_qn"]
      [$scan_inst findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "[$scan_inst getName]_q_inv"]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced by SDFH, $inverted of them with an output inverter"
  dict for {master_name names} $kept {
    puts "Scan swap: [llength $names] $master_name kept plain, first [lindex $names 0]"
  }
  return $kept
}

# Find the clock that reaches each scan flop
proc scan_flops_by_clock {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
      flow_fail "scan flop [$inst getName] is reached by [llength $clocks] clocks ($clocks)"
    }
    dict lappend domains [lindex $clocks 0] $inst
  }
  return $domains
}

# Order flops in bands by x, and each band by rows of y in alternate directions
proc order_scan_flops {insts chain_count row_height} {
  set placed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $row_height}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }
    lappend chains $ordered
  }
  return $chains
}

# Remove a net without loads and the tie or buffer cells that only drove it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Connect one port of the block to another net
proc move_port_to_net {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    remove_dead_net $old_net
  }
}

# Stitch chains by clock and location
proc stitch_scan_chains {chain_ports avoid_last_patterns} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_clock]
  dict for {clock insts} $domains {
    if {![dict exists $chain_ports $clock]} {
      flow_fail "no scan chain is set aside for clock $clock ([llength $insts] flops)"
    }
    set indices [dict get $chain_ports $clock]
    set chains [order_scan_flops $insts [llength $indices] 2160]
    foreach index $indices chain $chains {

      # Keep a synchronizer's first stage or a spare flop off the end of the chain: the last flop that
      # matches no pattern moves to the end
      for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        set avoided 0
        foreach pattern $avoid_last_patterns {
          if {[string match $pattern [string map {\\ ""} [[lindex $chain $last] getName]]]} {
            set avoided 1
          }
        }
        if {!$avoided} {
          break
        }
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

      set scan_in [$block findBTerm "scan_in\[$index\]"]
      if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
      }
      set previous_net [$scan_in getNet]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous_net [$qn getNet]
      }
      move_port_to_net "scan_out\[$index\]" $previous_net
      puts "Scan chain $index: clock $clock, [llength $chain] flops"
    }
  }
}

# Report the buffer tree of the scan enable
proc report_scan_enable {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set buffers 0
  set depth 0
  set sinks 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr depth
  }
  puts "Scan enable: $sinks sinks behind $buffers buffers and inverters in $depth levels, widest fanout $widest"
  if {$sinks > 64 && $buffers == 0} {
    flow_fail "$port_name drives $sinks pins with no buffer tree"
  }
}

# Find the scan inputs and ports that a net reaches through buffers and inverters
proc scan_net_reach {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [string map {\\ ""} [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        set step [regexp {^(INV|CKINV)} $master_name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inversions + $step}]
          }
        }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input to its scan output
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} "scan_in\[$index\] is missing or open"]
  }
  set net [$port getNet]
  set flops {}
  set visited {}
  while {1} {
    set reach [scan_net_reach $net]
    if {[llength $reach] != 1} {
      set names {}
      foreach target $reach {
        lassign $target kind object
        lappend names [expr {$kind eq "port" ? $object : [string map {\\ ""} [$object getName]]}]
      }
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      }
      return [list $flops "the net [$net getName] after [llength $flops] flops reaches [llength $reach] scan inputs or ports ([join $names {, }]); its pins: [join $loads {, }]"]
    }
    lassign [lindex $reach 0] kind target inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        return [list $flops "the chain ends at $target"]
      }
      lappend flops [list end $inversions]
      return [list $flops ""]
    }
    if {[dict exists $visited $target]} {
      return [list $flops "[$target getName] is reached twice"]
    }
    dict set visited $target 1
    lappend flops [list $target $inversions]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "[$target getName] has no QN net"]
    }
  }
}

# Write the chains of the netlist as they stand
proc write_scan_chains {chain_ports chain_file} {
  set channel [open $chain_file w]
  puts $channel "# chain INDEX CLOCK LENGTH, then each flop from scan_in to scan_out with the inverters on the way into its SI,"
  puts $channel "# then the inverters before scan_out. An SDFH flop inverts from SI to QN."
  dict for {clock indices} $chain_ports {
    foreach index $indices {
      lassign [trace_scan_chain $index] flops fault
      if {$fault ne ""} {
        close $channel
        flow_fail "scan chain $index: $fault"
      }
      puts $channel "chain $index $clock [expr {[llength $flops] - 1}]"
      foreach entry $flops {
        lassign $entry inst inversions
        if {$inst eq "end"} {
          puts $channel "  end $inversions"
        } else {
          puts $channel "  [string map {\\ ""} [$inst getName]] $inversions"
        }
      }
    }
  }
  close $channel
  puts "Wrote $chain_file"
}
