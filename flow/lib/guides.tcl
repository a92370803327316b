# Global route of the clock-tree stage, written as the router's guides for the congestion map
# The route stage's global route starts from the same database and settings.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

load_design ss 3_cts
set_analysis_conditions
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
tee -variable route_log "global_route -verbose -congestion_iterations 100"
check_global_route $route_log
write_guides [file join $build_dir 3_cts.guides]
puts "GUIDES DONE"
