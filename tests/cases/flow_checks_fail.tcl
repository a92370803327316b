# Flow checks on bad inputs

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file join $project_dir flow lib]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $design setup.tcl]
source [file join $project_dir tests cases expect_refusal.tcl]

# Read the bank floorplan
load_design ss 1_floorplan
set_analysis_conditions

# Refuse a constraint on a port that does not exist
expect_refusal "unmatched constraint" {match nothing} {
  read_constraints [file join $project_dir tests cases kva_bank_unmatched.sdc]
}

# Refuse endpoints that the clock alone leaves untimed
expect_refusal "unconstrained endpoints" {check_setup} {
  check_constraints unmatched
}

# Refuse the meta memory moved onto the key memory
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set meta $inst
  }
  if {[string match *u_key* [$inst getName]]} {
    set key $inst
  }
}
set meta_location [$meta getLocation]
$meta setPlacementStatus PLACED
$meta setLocation {*}[$key getLocation]
$meta setPlacementStatus FIRM
expect_refusal "overlapping macros" {macro placement faults} {
  check_macros [dict create]
}
$meta setPlacementStatus PLACED
$meta setLocation {*}$meta_location
$meta setPlacementStatus FIRM

# Refuse a tap cell placed over a memory, where no rail reaches it
set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] unreached_tap]
$tap setLocation {*}[$key getLocation]
$tap setPlacementStatus PLACED
expect_refusal "unconnected supply" {PSM-0069|unconnected} {
  check_supplies
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
