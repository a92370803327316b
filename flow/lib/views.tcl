# Partition views

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]
set corner $::env(VIEW_CORNER)

# Copy the constraints without input drivers
# The model would otherwise count the driving cell of the clock port into every arc.
set view_sdc [file join $build_dir ${design}_views.sdc]
set input [open $sdc_func]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

# Read the routed block at one corner with its extracted wires
# A metal-only revision writes final.odb alone, so the views read that database at every level.
load_design $corner final
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# Write the timing model
write_timing_model -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]
puts "Wrote timing model ${design}_$corner.lib"

# Write the mean clock arrival at the registers, for the parent's tree to balance against
# The model gives only the earliest and the latest register, and most registers sit near the earliest.
set latency_file [file join $build_dir ${design}_$corner.latency]
set channel [open $latency_file w]
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  puts $channel [format "%s %.1f" [get_name $clock] $mean]
  puts [format "Mean register clock arrival of %s at %s: %.1f ps" [get_name $clock] $corner $mean]
}
close $channel

# Write the abstract once, with every routing layer of the block closed above the cells
if {$corner eq "ss"} {
  set block [ord::get_db_block]

  # Put the supply pins after the signal pins, where the routing flow makes them
  # A database read back from a DEF holds them first, and the abstract keeps the database's order.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    set name [$bterm getName]
    set io_type [$bterm getIoType]
    set sig_type [$bterm getSigType]
    set special [$bterm isSpecial]
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
  set die [$block getDieArea]
  foreach layer_name [list M1 M2 M3 M4 M5 M6] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {$layer_name eq $max_routing_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
  puts "Wrote abstract $design.lef"
}
