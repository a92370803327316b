# Route stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir ports.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]
source [file join $flow_dir .. $flow_level clock.tcl]

# Read the block with its clock tree at both corners
set corners {ss ff}
load_design $corners 3_cts
set approved [apply_cell_list]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_analysis_conditions
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route globally and stop on any overflow
tee -variable route_log "global_route -verbose -congestion_iterations 100 -congestion_report_file [file join $report_dir congestion.rpt]"
check_global_route $route_log
estimate_parasitics -global_routing
report_corner_timing global_route $corners

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -case_ports
repair_timing -setup -skip_pin_swap
repair_hold $scan_enable_port $scan_input_clock $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing global_repaired $corners

# Fill the rows before detailed routing, so that the router sees the decap metal
# Each Vt needs fillers of its own implant.
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name [file join $report_dir check_placement_route.rpt]

# Route in detail, calling the router again while each call leaves fewer violations
# One call ends after four rounds that gain little, and a further call from its result often clears the rest.
set drc_report [file join $report_dir route_drc.rpt]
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

# Set the cells of any violation that is left a site apart from their neighbours, and route their nets
# anew, once
# A fault between a pin's way in and a neighbouring cell's shapes stays through every round of repair.
if {$violations > 0} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set cells {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
    foreach source $sources {
      if {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  close $channel
  if {[dict size $cells]} {
    set places {}
    foreach inst [$block getInsts] {
      dict set places $inst [$inst getLocation]
    }
    global_route -start_incremental
    remove_fillers
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 0 -right 0
    filler_placement $fillers
    global_connect
    set moved 0
    set nets {}
    foreach inst [$block getInsts] {
      if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} {
        incr moved
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [$iterm getNet] 1
          }
        }
      }
    }
    foreach net [dict keys $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "Detailed route: [dict size $cells] cells of the violations left set apart, $moved cells moved, [dict size $nets] nets routed anew"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    detailed_route -check_only -output_drc $drc_report -verbose 0
    set violations [count_route_violations $drc_report]
  }
}

# Repair the hold and slew that the extracted routes still miss, with the scan paths timed as in shift
# Hold repaired on the global routes meets the margin there, and some ends lose up to 10 ps once routed.
if {$violations == 0} {
  free_scan_paths $scan_enable_port $scan_input_clock
  repair_routed $hold_margin
  hold_scan_paths $scan_enable_port $scan_input_clock
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set violations [count_route_violations $drc_report]
}

# Check and save before extraction
check_supplies
check_cell_list $approved
report_utilization routed
save_stage 4_route
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_clock_tree routed $corners
report_corner_timing routed $corners
if {$violations > 0} {
  flow_fail "detailed route left $violations violations, see $drc_report"
}
