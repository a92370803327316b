# Worst setup paths and their nets

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib setup.tcl]

set odb_file $::env(COUPLING_ODB)
set spef_file $::env(COUPLING_SPEF)
set sdc_file $::env(COUPLING_SDC)
set extra_libs $::env(COUPLING_LIBS)
set path_count $::env(COUPLING_PATH_COUNT)
set table_file $::env(COUPLING_TABLE)

# Check the inputs before the long reads
foreach path [concat [list $odb_file $spef_file $sdc_file] $extra_libs] {
  if {![file readable $path]} {
    flow_fail "$path can't be read"
  }
}

# Read the slow corner's cells, the memories and any block model
# The kit's combinational libraries warn of output-port timing groups by the hundred, so that warning is muted.
suppress_message STA 1212
set macro_libs [dict create ss [concat [list \
  [file join $platform_dir lib NLDM fakeregfile_128x64.lib] \
  [file join $platform_dir lib NLDM fakeregfile_64x64.lib] \
  [file join $platform_dir lib NLDM fakeram_256x128.lib] \
  [file join $platform_dir lib NLDM fakeram_256x64.lib]] $extra_libs]]
read_timing_views ss
read_db $odb_file
puts "Coupling paths: read [file tail $odb_file] of [[ord::get_db_block] getName]"

# Refuse any cell without timing but the fillers, decaps and taps
# A block without its model would silently drop every path through it.
set physical_cells {^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$}
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
  dict set masters [[$instance getMaster] getName] 1
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![regexp $physical_cells $master]} {
    flow_fail "$master has no Liberty view"
  }
}

# Read the wires, then the constraints with the clock trees built
# The constraints take their port budgets from clock arrivals, which need the wires.
read_spef $spef_file
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "Coupling paths: clock %s, period %.1f ps" [get_name $clock] [expr {1e12 * [$clock period]}]]
}

# Find the net on a pin, or on a top-level port through its terminal
proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

# Gather the worst setup path of each endpoint, worst first
set ends [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$path_count - 1}]]
if {![llength $ends]} {
  flow_fail "no constrained setup path"
}

# Write each path with the nets of its data part and the pin capacitance on each in fF
# The pins come endpoint first, and the launch clock tree ahead of the data is left out.
set scene [sta::cmd_scene]
set channel [open $table_file w]
foreach clock [all_clocks] {
  puts $channel [join [list clock [get_name $clock] [format %.3f [expr {1e12 * [$clock period]}]]] \t]
}
set rank 0
foreach end $ends {
  incr rank
  set slack [format %.3f [expr {1e12 * [$end slack]}]]
  set pins [lreverse [[$end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins $first]]} {
    incr first
  }
  set data_pins [lrange $pins $first end]
  set start [get_full_name [lindex $data_pins 0]]
  set endpoint [get_full_name [$end pin]]
  puts $channel [join [list path $rank $slack $start $endpoint [llength $data_pins]] \t]
  set seen {}
  foreach pin $data_pins {
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      flow_fail "pin [get_full_name $pin] of path $rank has no net"
    }
    set name [get_full_name $net]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      set pin_cap [format %.4f [expr {1e15 * [$net pin_capacitance $scene max]}]]
      puts $channel [join [list net $rank $name $pin_cap] \t]
    }
  }
}
puts $channel end
close $channel
puts [format "Coupling paths: %d paths written, slack %.1f to %.1f ps" $rank \
  [expr {1e12 * [[lindex $ends 0] slack]}] [expr {1e12 * [[lindex $ends end] slack]}]]
