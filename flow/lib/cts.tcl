# Clock tree stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir ports.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

# Read the placed block at both corners
set corners {ss ff}
load_design $corners 2_place
set approved [apply_cell_list]
read_constraints $sdc_func
set_analysis_conditions
estimate_parasitics -placement

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
source [file join $flow_dir .. $flow_level clock.tcl]
build_clock_trees
report_clock_tree built $corners

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints clock_tree 1
report_corner_timing clock_tree $corners

# Buffer the ports and keep their buffers
buffer_input_ports BUFx2_ASAP7_75t_R $buffer_output_ports
detailed_placement

# Repair slew and load, and then setup
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10 -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement

# Leave hold to the route stage
# Repaired here on placement estimates, the top needed 2,706 more hold cells on the global routes.
estimate_parasitics -placement

# Check and report
check_placement -verbose -report_file_name [file join $report_dir check_placement_cts.rpt]
check_supplies
check_constraints repaired 1
report_utilization clock_tree
report_clock_tree repaired $corners
report_corner_timing repaired $corners
check_cell_list $approved
save_stage 3_cts
