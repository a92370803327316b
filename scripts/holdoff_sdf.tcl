# Delays of a routed top for the hold-off phase test

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib setup.tcl]

set corner $::env(HOLDOFF_CORNER)
set netlist $::env(HOLDOFF_NETLIST)
set top $::env(HOLDOFF_TOP)
set sdc $::env(HOLDOFF_SDC)
set spef [expr {[info exists ::env(HOLDOFF_SPEF)] ? $::env(HOLDOFF_SPEF) : ""}]
set model_libs [expr {[info exists ::env(HOLDOFF_MODEL_LIBS)] ? $::env(HOLDOFF_MODEL_LIBS) : ""}]
set sdf $::env(HOLDOFF_SDF)

# Check the inputs before the long reads
foreach path [concat [list $netlist $sdc] $spef $model_libs] {
  if {![file readable $path]} {
    flow_fail "$path can't be read"
  }
}
puts "Hold-off delays: $top at $corner"

# Read the cells, the memories and the partitions' timing models of one corner
set macro_libs [dict create $corner [concat [lmap memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  file join $platform_dir lib NLDM $memory.lib
}] $model_libs]]
read_timing_views [list $corner]
read_verilog $netlist
link_design $top

# Time the layout with its clock tree and wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# Write every cell's and wire's delay
write_sdf -digits 4 -no_timestamp $sdf
puts "Wrote $sdf"
