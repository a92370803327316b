# Floorplan stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

# Read the netlist and the functional constraints
load_design ss
set approved [apply_cell_list]
read_constraints $sdc_func
set_analysis_conditions
check_constraints netlist 1

# Lay out the block
source [file join $flow_dir .. $flow_level floorplan.tcl]

# Swap flops for scan flops
swap_scan_flops $scan_enable_port

# Tie constants
insert_tiecells TIELOx1_ASAP7_75t_R/L -prefix TIE_
insert_tiecells TIEHIx1_ASAP7_75t_R/H -prefix TIE_

# Check and save
check_macros $macro_orient
check_supplies
check_cell_list $approved
report_utilization floorplan
save_stage 1_floorplan
