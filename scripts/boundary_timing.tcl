# Timing across the bank boundary

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib setup.tcl]
source [file join $script_dir .. flow lib clocks.tcl]
source [file join $script_dir annotation.tcl]

set view $::env(BOUNDARY_VIEW)
set corner $::env(BOUNDARY_CORNER)
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_name {^u_bank\d+(/|$)}
set bank_module [expr {[info exists ::env(BOUNDARY_BANK_MODULE)] ? $::env(BOUNDARY_BANK_MODULE) : "kva_bank"}]
set bank_memories [expr {[info exists ::env(BOUNDARY_BANK_MEMORIES)] ? $::env(BOUNDARY_BANK_MEMORIES) : "fakeram_256x128 fakeram_256x64"}]

# Judge setup at the slow corner and hold at the fast one
set checks {ss max ff min}
if {![dict exists $checks $corner]} {
  flow_fail "corner $corner is neither ss nor ff"
}
if {$view ni {model flat}} {
  flow_fail "view $view is neither model nor flat"
}
set path_delay [dict get $checks $corner]
set check_name [expr {$path_delay eq "max" ? "setup" : "hold"}]

# Check the inputs before the long reads
set inputs [dict create \
  "top netlist" $::env(BOUNDARY_TOP_NETLIST) \
  "top parasitics" $::env(BOUNDARY_TOP_SPEF) \
  "constraints" $::env(BOUNDARY_SDC)]
if {$view eq "model"} {
  dict set inputs "bank timing model" $::env(BOUNDARY_BANK_LIB)
} else {
  dict set inputs "bank netlist" $::env(BOUNDARY_BANK_NETLIST)
  dict set inputs "bank parasitics" $::env(BOUNDARY_BANK_SPEF)
}
dict for {label path} $inputs {
  if {![file readable $path]} {
    flow_fail "$label $path can't be read"
  }
}
puts "Boundary timing: $view view, $corner corner, $check_name check"

# Read the cells of every Vt, the register files and the bank's model or its memories
set macro_libs [list \
  [file join $platform_dir lib NLDM fakeregfile_128x64.lib] \
  [file join $platform_dir lib NLDM fakeregfile_64x64.lib]]
if {$view eq "model"} {
  lappend macro_libs $::env(BOUNDARY_BANK_LIB)
} else {
  foreach memory $bank_memories {
    lappend macro_libs [file join $platform_dir lib NLDM $memory.lib]
  }
}
set macro_libs [dict create $corner $macro_libs]
read_timing_views [list $corner]

# Link the top on the bank's model or on its netlist
set model_cell ${bank_module}_$corner/$bank_module
if {$view eq "model"} {
  if {![llength [get_lib_cells -quiet $model_cell]]} {
    flow_fail "bank timing model $::env(BOUNDARY_BANK_LIB) holds no cell $model_cell"
  }
} else {
  read_verilog $::env(BOUNDARY_BANK_NETLIST)
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design kva_top

# Refuse a bank that is not linked as the view intends
foreach instance $bank_instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $bank_module} {
    flow_fail "$instance is not an instance of $bank_module"
  }
  set children [llength [get_cells -quiet $instance/*]]
  if {$view eq "model"} {
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {[get_property $cell is_hierarchical] || $children
        || ![llength $library_cell] || [get_full_name $library_cell] ne $model_cell} {
      flow_fail "$instance is not linked to the Liberty cell $model_cell"
    }
  } elseif {![get_property $cell is_hierarchical] || !$children} {
    flow_fail "$instance is not linked to the bank's netlist"
  }
}
puts "Linked [llength $bank_instances] banks as [expr {$view eq "model" ? "the Liberty cell $model_cell" : "netlists"}]"

# Refuse any leaf cell without timing but the fillers and taps
set physical_cells {^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$}
set masters {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict set masters [get_property $instance ref_name] 1
  }
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![regexp $physical_cells $master]} {
    flow_fail "$master has neither a netlist nor a Liberty view"
  }
}

# Read the top's wires, and the bank's under each copy in the flat view
read_spef $::env(BOUNDARY_TOP_SPEF)
if {$view eq "flat"} {
  foreach instance $bank_instances {
    read_spef -path $instance $::env(BOUNDARY_BANK_SPEF)
  }
}
lassign [count_unannotated_drivers] unannotated partial open_outputs
if {$unannotated > 0 || $partial > 0} {
  flow_fail "$unannotated drivers have no parasitics and $partial have only part"
}
puts "Parasitics: every driver annotated, $open_outputs open outputs left out"

# Read the constraints with the clock trees built
set ::clock_tree_built 1
read_constraints $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet clk]]} {
  flow_fail "the constraints define no clock clk"
}

# Start the table and empty the path report
set table_lines {}
lappend table_lines [join [list session $view $corner $check_name [file tail $::env(BOUNDARY_SDC)]] \t]
set report [file join $report_dir boundary_${view}_$corner.rpt]
close [open $report w]

# Name the register that the port budgets are measured from
foreach clock [all_clocks] {
  set reference [lindex [at_mean_arrival $clock] end]
  set arrival [clock_arrival $reference $clock $corner]
  puts [format "Port budgets of %s from %s (arrival %.1f ps)" [get_name $clock] [get_full_name $reference] $arrival]
  lappend table_lines [join [list reference [get_name $clock] [get_full_name $reference] [format %.1f $arrival]] \t]
}

# Sort the boundary pins by bank and side, the clock pin aside
set bank_inputs {}
set bank_outputs {}
foreach instance $bank_instances {
  dict set bank_inputs $instance [get_pins $instance/* -filter "direction == input && name != clk"]
  dict set bank_outputs $instance [get_pins $instance/* -filter "direction == output"]
}
set all_bank_inputs [concat {*}[dict values $bank_inputs]]
set all_bank_outputs [concat {*}[dict values $bank_outputs]]
puts "Boundary pins: [llength $all_bank_inputs] inputs and [llength $all_bank_outputs] outputs on [llength $bank_instances] banks"

# Gather the top's registers, memories and clock gates
set top_starts {}
foreach cell [all_registers] {
  if {![regexp $bank_name [get_full_name $cell]]} {
    lappend top_starts $cell
  }
}
set top_ends $top_starts
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {![regexp $bank_name [get_full_name $cell]]} {
    lappend top_ends $cell
  }
}
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
puts "Top: [llength $top_starts] registers and memories, [expr {[llength $top_ends] - [llength $top_starts]}] clock gates"

# Find the worst path among the given filters, as {slack startpoint endpoint}, or nothing
proc worst_path {filters} {
  global path_delay
  set worst {}
  foreach path_end [find_timing_paths -path_delay $path_delay {*}$filters -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Measure each direction across each bank's edge
set directions {}
foreach instance $bank_instances {
  set inputs [dict get $bank_inputs $instance]
  set outputs [dict get $bank_outputs $instance]
  dict set directions $instance [dict create \
    "register to bank" [list -from $top_starts -through $inputs] \
    "port to bank" [list -from $ports_in -through $inputs] \
    "bank to bank" [list -through $all_bank_outputs -through $inputs] \
    "bank to register" [list -through $outputs -to $top_ends] \
    "bank to port" [list -through $outputs -to $ports_out]]
}
puts [format "Worst %s slack across the bank edge (ps)" $check_name]
puts [format "%-8s %-17s %8s  %s" bank direction slack "start -> end"]
set found 0
set worst_by_direction {}
dict for {instance filters_by_direction} $directions {
  dict for {direction filters} $filters_by_direction {
    set worst [worst_path $filters]
    if {[llength $worst]} {
      lassign $worst slack start end
      incr found
      puts [format "%-8s %-17s %8.1f  %s -> %s" $instance $direction $slack $start $end]
      lappend table_lines [join [list direction $instance $direction [format %.2f $slack] $start $end] \t]
      set channel [open $report a]
      puts $channel "# $instance, $direction"
      close $channel
      report_checks -path_delay $path_delay {*}$filters -group_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report
      dict set worst_by_direction $instance $direction $slack
    } else {
      puts [format "%-8s %-17s %8s" $instance $direction none]
      lappend table_lines [join [list direction $instance $direction none - -] \t]
    }
  }
}
if {!$found} {
  flow_fail "no $check_name path crosses a bank edge"
}

# Refuse a path through a bank pin that none of the directions holds
# A bank output that feeds a bank input is counted into the bank on the receiving side only.
set worst_by_side {}
foreach instance $bank_instances {
  set inputs [dict get $bank_inputs $instance]
  set outputs [dict get $bank_outputs $instance]
  set sides [list \
    into $inputs {{register to bank} {port to bank} {bank to bank}} {} \
    "out of" $outputs {{bank to register} {bank to port}} [list -through $outputs -through $all_bank_inputs]]
  foreach {side pins members others} $sides {
    set all [worst_path [list -through $pins]]
    if {![llength $all]} {
      flow_fail "no $check_name path runs $side $instance"
    }
    dict set worst_by_side $instance $side [lindex $all 0]
    set slacks {}
    foreach direction $members {
      if {[dict exists $worst_by_direction $instance $direction]} {
        lappend slacks [dict get $worst_by_direction $instance $direction]
      }
    }
    if {[llength $others]} {
      set other [worst_path $others]
      if {[llength $other]} {
        lappend slacks [lindex $other 0]
      }
    }
    if {![llength $slacks] || abs([tcl::mathfunc::min {*}$slacks] - [lindex $all 0]) > 0.01} {
      flow_fail [format "the worst path %s %s (%.1f ps, %s -> %s) is in no direction" $side $instance {*}$all]
    }
  }
}
puts "Every worst path into and out of the banks is in one of the directions"

# Take the worst slack through each pin, grouped by bus
set slack_property slack_$path_delay
set pin_count 0
foreach instance $bank_instances {
  set group_direction {}
  set group_pins {}
  set group_slack {}
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name eq "clk"} {
      continue
    }
    regsub {\[\d+\]$} $name {} bus
    dict set group_direction $bus [get_property $pin direction]
    dict incr group_pins $bus
    set slack [get_property $pin $slack_property]
    if {[string is double -strict $slack] && $slack < 1e6
        && (![dict exists $group_slack $bus] || $slack < [dict get $group_slack $bus])} {
      dict set group_slack $bus $slack
    }
    incr pin_count
  }
  dict for {bus direction} $group_direction {
    set slack [expr {[dict exists $group_slack $bus] ? [format %.2f [dict get $group_slack $bus]] : "none"}]
    lappend table_lines [join [list group $instance $bus $direction [dict get $group_pins $bus] $slack] \t]
  }

  # Check the pins' slack against the paths found through them
  foreach {side direction} {into input "out of" output} {
    set slacks {}
    dict for {bus slack} $group_slack {
      if {[dict get $group_direction $bus] eq $direction} {
        lappend slacks $slack
      }
    }
    set expected [dict get $worst_by_side $instance $side]
    if {![llength $slacks] || abs([tcl::mathfunc::min {*}$slacks] - $expected) > 0.01} {
      flow_fail [format "the %s pins of %s disagree with the worst path %s it (%.1f ps)" $direction $instance $side $expected]
    }
  }
}
puts "Pin groups: $pin_count bank pins besides the clocks"

# Measure the clock at each bank's pin and registers
# Flat, the clk pin is hierarchical and has no timing node, so its arrival and slew are those of the net's driver.
set clock [get_clocks clk]
set register_clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
puts "Clock at the bank pins and the bank registers (ps)"
puts [format "%-8s %8s %8s %8s %8s %8s %8s %8s" bank pin slew registers min mean max memories]
foreach instance $bank_instances {
  set pin [get_pins $instance/clk]
  set arrival [clock_arrival $pin $clock $corner]
  set slew [get_property $pin slew_${path_delay}_rise]
  set line [list clock_pin $instance [format %.1f $arrival] [format %.1f $slew]]

  # Add the bank's own registers and memories where the view has them
  # The memories are kept apart, as the latency file leaves them out, and are told by their Liberty,
  # because with no LEF read they are not macros.
  if {$view eq "flat"} {
    set times {}
    set memory_times {}
    foreach register_pin $register_clock_pins {
      if {![string match $instance/* [get_full_name $register_pin]]} {
        continue
      }
      if {[get_property [get_lib_cells -of_objects [$register_pin instance]] is_memory]} {
        lappend memory_times [clock_arrival $register_pin $clock $corner]
      } else {
        lappend times [clock_arrival $register_pin $clock $corner]
      }
    }
    if {![llength $times] || ![llength $memory_times]} {
      flow_fail "clk reaches [llength $times] registers and [llength $memory_times] memories in $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend line [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
      [format %.1f [tcl::mathfunc::max {*}$times]] [format %.1f [tcl::mathfunc::max {*}$memory_times]]
  } else {
    lappend line - - - - -
  }
  puts [format "%-8s %8s %8s %8s %8s %8s %8s %8s" $instance {*}[lrange $line 2 end]]
  lappend table_lines [join $line \t]
}

# Write the table, closed by its line count
lappend table_lines [join [list end [expr {[llength $table_lines] + 1}]] \t]
set table [file join $build_dir boundary.tsv]
set channel [open $table w]
puts $channel [join $table_lines \n]
close $channel
puts "Wrote $table and $report"
puts "BOUNDARY TIMING DONE: $view view, $corner corner"
