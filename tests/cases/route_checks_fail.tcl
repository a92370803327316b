# Route checks on bad inputs

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file join $project_dir flow lib]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $design setup.tcl]
source [file join $project_dir tests cases expect_refusal.tcl]

# Read the bank with its clock tree
load_design ss 3_cts
set_analysis_conditions
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Refuse a global route that overflows on layers cut to a twentieth
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.95
catch {tee -variable route_log "global_route -verbose -allow_congestion"}
expect_refusal "overflowing global route" {overflow of [1-9]} {
  check_global_route $route_log
}

# Refuse a route log without its congestion report
expect_refusal "unread congestion report" {could not read} {
  check_global_route "no report"
}

# Count the violations of the router's first pass, against its own count
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0
global_route
set drc_report [file join $report_dir route_checks_case.rpt]
tee -variable detail_log "detailed_route -drc_report_iter_step 1 -output_drc $drc_report -verbose 1"
set router_counts [regexp -all -inline {Number of violations = ([0-9]+)\.} $detail_log]
set router_count [lindex $router_counts 3]
set counted [count_route_violations "$drc_report-1.rpt"]
if {$counted > 0 && $counted == $router_count} {
  puts "PASS: $counted violations counted after the router's second pass, as it reports"
  incr passed
} else {
  puts "FAIL: $counted violations counted after the router's second pass, which reports $router_count"
  incr failed
}
foreach report [glob -nocomplain "$drc_report*"] {
  file delete $report
}

# Refuse a missing router report
expect_refusal "missing router report" {no violation report} {
  count_route_violations $drc_report
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
