# Shift-mode check

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

# Time the placed block in scan shift
load_design ss 2_place
read_constraints $sdc_shift
set_analysis_conditions
estimate_parasitics -placement
check_constraints shift
report_setup_timing shift
