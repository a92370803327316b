# ECO stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir ports.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]
source [file join $flow_dir .. $flow_level clock.tcl]
source [file join $flow_dir .. $flow_level eco.tcl]
source [file join $flow_dir eco_patch.tcl]

set stage_start [clock seconds]
set start_dir [file normalize $::env(ECO_START_DIR)]
set change_report [file join $report_dir eco_changes.rpt]

# Leave a level that the change does not reach as it is
if {!$eco_patched} {
  set line "ECO ($design): nothing to change; database, netlist and GDS of [file tail $start_dir] are left as built"
  puts $line
  set channel [open $change_report w]
  puts $channel $line
  close $channel
  exit
}

# Read the routed start with its extracted parasitics at both corners
set corners {ss ff}
read_physical_views
read_timing_views $corners
read_db [file join $start_dir final.odb]
set approved [apply_cell_list]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_analysis_conditions
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner $corners {
  read_spef -corner $corner [file join $start_dir $design.spef]
}
report_corner_timing eco_before $corners
set before [eco_slack_summary $corners]

# Record every start cell and net
set start [eco_record_start]

# Apply the netlist patch
remove_fillers
global_route -start_incremental
set patch [eco_read_netlist $::env(ECO_NETLIST)]
set cone [eco_apply_patch $patch $eco_changed_registers]

# Give the new flops a clock leaf and a scan-enable leaf of their own
set new_flops [dict get $cone new_flops]
set reference [dict get $cone reference_register]
set clock_leaf [eco_copy_leaf $reference CLK $new_flops eco_clock_leaf]
set enable_leaf [eco_copy_leaf $reference SE $new_flops eco_scan_enable_leaf]
eco_place_new [eco_new_insts $start] $start

# Stitch the new flops into the chain after the reference register
eco_stitch_chain $reference $new_flops

# Report the new leaf against the register core's leaves before repair
estimate_parasitics -placement
eco_size_clock_leaf $clock_leaf $reference $new_flops $eco_leaf_sizes
eco_report_clock_leaf $reference $new_flops ss $eco_skew_budget

# Repair the patch's nets and cells only
eco_hold_start $start 1
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_hold $scan_enable_port $scan_input_clock $hold_margin
eco_hold_start $start 0
eco_check_start $start
eco_place_new [eco_new_insts $start] $start
estimate_parasitics -placement
report_corner_timing eco_placed $corners

# Route the touched and new nets again
eco_release_wires $start
global_route -end_incremental
eco_refill $start

set drc_report [file join $report_dir eco_route_drc.rpt]
set violations -1
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set left [count_route_violations $drc_report]
  if {$left == 0 || ($violations >= 0 && $left >= $violations)} {
    set violations $left
    break
  }
  set violations $left
}

# Repair setup, hold and slew on the extracted routes, with no start cell moved or resized
# Placement estimates read the patch's paths up to 97 ps worse than the extraction does. The start's
# nets stay free for buffers, because rerouting the nets that the patch touches slows start paths
# too, such as the core reset into the ready outputs.
if {$violations == 0} {
  eco_hold_start $start 1
  eco_free_start_nets
  free_scan_paths $scan_enable_port $scan_input_clock
  repair_routed $hold_margin
  hold_scan_paths $scan_enable_port $scan_input_clock
  eco_hold_start $start 0
  eco_check_start $start
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set violations [count_route_violations $drc_report]
}

# Stop before saving, so that make keeps no routed database with violations
if {$violations > 0} {
  flow_fail "detailed route left $violations violations, see $drc_report"
}

# Check and save
check_supplies
check_cell_list $approved
report_utilization eco
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_scan_chains $scan_chain_ports [file join $build_dir scan_chains.txt]

# Time the extracted layout and report the change
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_corner_timing eco_after $corners
set after [eco_slack_summary $corners]
eco_report_changes $start $before $after $change_report [expr {[clock seconds] - $stage_start}]
eco_write_exceptions $start [concat $new_flops [list $clock_leaf]] [file join $build_dir frozen_except.toml]
