# Placement stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

# Read the floorplan
load_design ss 1_floorplan
set approved [apply_cell_list]
read_constraints $sdc_func
set_analysis_conditions

# Place once to stitch the chains by location
global_placement -density $place_density

# Place for timing before the islands where the level asks for it
# The timing-driven placement moved the register port's flops by up to 100 um on the portrait top, so
# islands made before it took the clock of flops that then left.
set late_spares [expr {[info exists spares_after_timing_placement] && $spares_after_timing_placement}]

# Stitch the chains before it where the level asks for it, to splice the spare flops in later
set early_chains [expr {$late_spares && [info exists stitch_before_timing_placement] && $stitch_before_timing_placement}]
if {$early_chains} {
  stitch_scan_chains $scan_chain_ports $scan_avoid_last
}
if {$late_spares} {
  global_placement -skip_initial_place -timing_driven -density $place_density
}

# Make the level's spare-cell islands, so that their flops join the chains
if {[info exists spare_cells]} {
  source [file join $flow_dir spares.tcl]
  place_spare_islands [spare_regions] $spare_pitch $spare_cells $scan_enable_port [file join $build_dir spare_islands.txt]
}

# Stitch the chains, or splice the spare flops into those stitched already; a level that stitches
# early and has no islands keeps its chains as stitched
if {$early_chains} {
  if {[info exists spare_cells]} {
    splice_spare_flops $scan_chain_ports
  }
} else {
  stitch_scan_chains $scan_chain_ports $scan_avoid_last
}
check_constraints stitched 1

# Place for timing
if {!$late_spares} {
  global_placement -skip_initial_place -timing_driven -density $place_density
}

# Repair slew and load, scan enable included
# The functional mode holds the scan enable at 0, which would leave its net unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_pin_swap
detailed_placement
improve_placement
estimate_parasitics -placement

# Check and report
check_placement -verbose -report_file_name [file join $report_dir check_placement.rpt]
check_macros [dict create]
check_supplies
check_constraints placed 1
report_utilization placed
report_setup_timing placed
report_scan_enable $scan_enable_port
write_scan_chains $scan_chain_ports [file join $build_dir scan_chains.txt]
check_cell_list $approved
save_stage 2_place
