# Flat timing across the hierarchy

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib setup.tcl]
source [file join $script_dir .. flow lib clocks.tcl]
source [file join $script_dir annotation.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_module [expr {[info exists ::env(FLAT_BANK_MODULE)] ? $::env(FLAT_BANK_MODULE) : "kva_bank"}]
set bank_memories [expr {[info exists ::env(FLAT_BANK_MEMORIES)] ? $::env(FLAT_BANK_MEMORIES) : "fakeram_256x128 fakeram_256x64"}]
set failures {}

# Judge setup at the slow corner and hold at the fast one
set checks {ss max ff min}
if {![dict exists $checks $corner]} {
  flow_fail "corner $corner is neither ss nor ff"
}
set path_delay [dict get $checks $corner]
set check_name [expr {$path_delay eq "max" ? "setup" : "hold"}]

# Check the inputs before the long reads
set inputs [dict create \
  "top netlist" $::env(FLAT_TOP_NETLIST) \
  "bank netlist" $::env(FLAT_BANK_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) \
  "bank parasitics" $::env(FLAT_BANK_SPEF) \
  "constraints" $::env(FLAT_SDC)]
dict for {label path} $inputs {
  if {![file readable $path]} {
    flow_fail "$label $path can't be read"
  }
}
puts "Flat timing: $mode mode, $corner corner, $check_name check"

# Read the cells of every Vt and the memories of both levels
# The bank's own timing model stays out, so that its netlist is linked instead.
set macro_libs [dict create $corner [lmap memory [concat {fakeregfile_128x64 fakeregfile_64x64} $bank_memories] {
  file join $platform_dir lib NLDM $memory.lib
}]]
read_timing_views [list $corner]

# Link the top with the bank's netlist under it
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kva_top

# Refuse any leaf cell without timing but the fillers and taps
set physical_cells {^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$}
set masters {}
foreach instance [get_cells -hierarchical *] {
  dict set masters [get_property $instance ref_name] 1
}
set untimed {}
foreach master [dict keys $masters] {
  if {$master eq $bank_module || [llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  if {![regexp $physical_cells $master]} {
    flow_fail "$master has neither a netlist nor a Liberty view"
  }
  lappend untimed $master
}
puts "Linked kva_top, [dict size $masters] cell types, [llength $untimed] of them fillers or taps without timing"
foreach instance $bank_instances {
  set found [get_cells -quiet $instance]
  if {![llength $found] || [get_property $found ref_name] ne $bank_module} {
    flow_fail "$instance is not a linked $bank_module"
  }
}

# Read the top's wires, then the bank's for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $bank_instances {
  read_spef -path $instance $::env(FLAT_BANK_SPEF)
}

# Read the constraints with the clock trees built
set ::clock_tree_built 1
read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk reg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    flow_fail "the constraints define no clock $clock"
  }
}

# Refuse untimed endpoints, unclocked registers and loops
# Functional mode leaves the first flop of each chain untimed, because its scan input comes from a scan_in port.
tee -variable setup_log -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
set section ""
set chain_heads 0
foreach line [split $setup_log \n] {
  set name [string trim $line]
  if {[regexp {^Warning:} $line]} {
    set section $line
    if {$mode ne "func" || ![string match "*unconstrained endpoints*" $line]} {
      flow_fail "constraints: $line"
    }
  } elseif {$name ne "" && [string match "*unconstrained endpoints*" $section]} {
    set sources [lsort -unique [lmap pin [get_fanin -to [get_pins $name] -startpoints_only -flat] { get_full_name $pin }]]
    if {![string match */SI $name] || [llength $sources] != 1 || ![regexp {^scan_in\[\d+\]$} [lindex $sources 0]]} {
      flow_fail "untimed endpoint $name, start points: [expr {[llength $sources] ? [join $sources {, }] : {none}}]"
    }
    incr chain_heads
  }
}
puts "Constraints: no untimed endpoint but $chain_heads chain heads, no unclocked register or loop"

# Count drivers without parasitics, leaving out outputs that drive no net
lassign [count_unannotated_drivers] unannotated partial open_outputs
puts "Parasitics: $unannotated unannotated drivers, $partial partly annotated, $open_outputs open outputs left out"
if {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers"
}

# Worst and total slack
set scene [sta::find_scene $corner]
set worst [expr {1e12 * [sta::worst_slack_scene $scene $path_delay]}]
set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $path_delay]}]
set summary [format "Flat timing (%s, %s): %s worst %.1f ps, TNS %.1f ps" $mode $corner $check_name $worst $total]
puts $summary
if {$worst > 1e6} {
  flow_fail "no constrained $check_name path"
}
if {$worst < 0} {
  lappend failures [format "%s slack is negative (%.1f ps)" $check_name $worst]
}

# Report the worst paths overall and across the bank edge
set bank_inputs [get_pins -quiet [lmap instance $bank_instances { string cat $instance /* }] -filter "direction == input"]
set bank_outputs [get_pins -quiet [lmap instance $bank_instances { string cat $instance /* }] -filter "direction == output"]
set report [file join $report_dir ${check_name}_${mode}_$corner.rpt]
report_checks -path_delay $path_delay -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
puts "Worst paths into the banks"
report_checks -path_delay $path_delay -through $bank_inputs -group_path_count 5 -sort_by_slack -format end -digits 1
report_checks -path_delay $path_delay -through $bank_inputs -group_path_count 5 -sort_by_slack -digits 1 >> $report
puts "Worst paths out of the banks"
report_checks -path_delay $path_delay -through $bank_outputs -group_path_count 5 -sort_by_slack -format end -digits 1
report_checks -path_delay $path_delay -through $bank_outputs -group_path_count 5 -sort_by_slack -digits 1 >> $report

# Report the worst path inside each bank
set bank_clock_pins {}
set bank_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> instance]} {
    dict lappend bank_clock_pins $instance $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> instance]} {
    dict lappend bank_data_pins $instance $pin
  }
}
foreach instance $bank_instances {
  puts "Worst path inside $instance"
  report_checks -path_delay $path_delay -from [dict get $bank_clock_pins $instance] -to [dict get $bank_data_pins $instance] \
    -group_path_count 1 -format end -digits 1
}

# Gather the clock arrival at each register, midway between early and late
# Memories are left out, because their clock pins are not sinks of the register trees.
# No LEF is read here, so a memory is told by its Liberty cell.
proc register_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
      continue
    }
    lappend found [get_full_name $pin] [clock_arrival $pin $clock $corner]
  }
  return $found
}

# Compare the banks' register clocks with the top's
puts "Clock arrival at the registers (ps)"
puts [format "%-8s %-8s %8s %8s %8s %8s" clock group count min mean max]
set arrival_lines {}
foreach clock [all_clocks] {
  set groups {}
  foreach {name time} [register_arrivals $clock $corner] {
    set group top
    regexp {^(u_bank\d+)/} $name -> group
    dict lappend groups $group $time
  }
  foreach group [concat top $bank_instances] {
    if {![dict exists $groups $group]} {
      if {[get_name $clock] eq "clk" || $group eq "top"} {
        flow_fail "[get_name $clock] reaches no register in $group"
      }
      continue
    }
    set times [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-8s %-8s %8d %8.1f %8.1f %8.1f" [get_name $clock] $group [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts $line
    lappend arrival_lines $line
  }
}

# Name the register that the port budgets are measured from
# The constraints take the register nearest the mean arrival of every register they see, the banks' included.
foreach clock [all_clocks] {
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $reference]
  set line "Port budgets of [get_name $clock] from [get_full_name $reference]"
  if {[regexp "\\([get_name $clock] \\^\\) r (\\S+)" $text -> times]} {
    append line " (arrival $times ps)"
  }
  puts $line
  lappend arrival_lines $line
}

# Keep the summary beside the reports
set channel [open [file join $report_dir summary_${mode}_$corner.rpt] w]
puts $channel $summary
puts $channel "Parasitics: $unannotated unannotated drivers, $partial partly annotated"
puts $channel [join $arrival_lines \n]
close $channel

# Stop on any miss
if {[llength $failures]} {
  foreach failure $failures {
    puts "MISS: $failure"
  }
  flow_fail "flat timing ($mode, $corner) has [llength $failures] misses"
}
puts "FLAT TIMING PASS: $mode mode, $corner corner"
