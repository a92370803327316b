# Port buffers

# Put a buffer between each data input port and its logic, and keep every port buffer
# With buffer_outputs set, an output driven by a gate, or by a flop that also drives logic, gets one too.
# Later repairs remove buffers that timing does not need, so each kept one is set dont_touch.
proc buffer_input_ports {buffer_cell buffer_outputs} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inserted 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set loads [$net getITerms]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master_name [[[$driver getInst] getMaster] getName]
      if {[llength $loads] == 1 && [regexp {^BUF} $master_name]} {
        [$driver getInst] setDoNotTouch 1
        incr kept
        continue
      }
      if {!$buffer_outputs || [regexp {^(BUF|HB|INV)} $master_name] || ([llength $loads] == 1 && [regexp {^(SDFH|DFF)} $master_name])} {
        continue
      }

      # Give an output that meets logic a buffer of its own
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_net
      [[[$bterm getNet] getFirstOutput] getInst] setDoNotTouch 1
      incr inserted
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      incr kept
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_net
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr inserted
  }
  puts "Port buffers: $inserted inserted, $kept kept"
}

# Time the scan paths for hold repair as scan shift does
# The functional mode holds the scan enable low and may skip hold from the scan inputs, which shift times
# against the mean clock arrival, so both are lifted for the repair and put back after it.
# A level that sets scan_inputs_on_chain_clocks times the scan input of a chain on another clock against
# that clock, as scan shift does.
proc free_scan_paths {enable_port scan_input_clock} {
  global scan_chain_ports scan_inputs_on_chain_clocks
  unset_case_analysis [get_ports $enable_port]
  if {$scan_input_clock ne ""} {
    set scan_inputs [get_ports scan_in*]
    unset_path_exceptions -hold -from $scan_inputs
    set_input_delay {*}[at_mean_arrival $scan_input_clock] -min 0 $scan_inputs
    if {[info exists scan_inputs_on_chain_clocks] && $scan_inputs_on_chain_clocks} {
      dict for {clock chains} $scan_chain_ports {
        if {$clock ne $scan_input_clock} {
          foreach chain $chains {
            set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
          }
        }
      }
    }
  }
}

proc hold_scan_paths {enable_port scan_input_clock} {
  set_case_analysis 0 [get_ports $enable_port]
  if {$scan_input_clock ne ""} {
    set_false_path -hold -from [get_ports scan_in*]
  }
}

# Repair hold with the scan paths timed as in shift, then slew and load, then hold again
# Hold repair puts delay cells on wide nets, so slew is repaired before the second round. The scan enable
# stays free through it, or its buffer tree counts as constant and keeps its slow edges.
proc repair_hold {enable_port scan_input_clock margin} {
  free_scan_paths $enable_port $scan_input_clock
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  hold_scan_paths $enable_port $scan_input_clock
}
