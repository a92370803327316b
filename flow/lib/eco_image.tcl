# Layout picture of an ECO, or of any list of cells, each cell framed

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir [file normalize $::env(PNR_BUILD_DIR)]

# Read the views and the ECO'd layout
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def [file join $build_dir final.def]

# Find the cells that the ECO added
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_file [expr {[info exists ::env(IMAGE_CELLS)] ? $::env(IMAGE_CELLS) : [file join $build_dir eco_cells.txt]}]
set image_name [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "eco_area"}]
set margin_um [expr {[info exists ::env(IMAGE_MARGIN)] ? $::env(IMAGE_MARGIN) : 15}]
set signal [expr {[info exists ::env(IMAGE_SIGNAL)] ? $::env(IMAGE_SIGNAL) : "false"}]
set channel [open $cells_file]
set boxes {}
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "ECO IMAGE FAIL: ECO cell $name is not in the layout"
    exit 1
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
if {![llength $boxes]} {
  puts "ECO IMAGE FAIL: the ECO added no cell"
  exit 1
}

# Frame them with a margin, 15 um unless told
set margin [expr {round($margin_um * $dbu)}]
set left [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / $dbu}]
set bottom [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / $dbu}]
set right [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / $dbu}]
set top [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / $dbu}]
set resolution $::env(IMAGE_RESOLUTION)

# Note the wires of the nets that a file names, if one is given, for the marking step
set wires {}
if {[info exists ::env(IMAGE_NETS)]} {
  set channel [open $::env(IMAGE_NETS)]
  foreach line [split [string trim [read $channel]] \n] {
    set net [$block findNet [lindex $line 0]]
    # A net that the list leaves with its driver alone has nothing to draw
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "ECO IMAGE: net [lindex $line 0] has its driver alone and no wires"
      continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "ECO IMAGE FAIL: net [lindex $line 0] has no wires in the layout"
      exit 1
    }
    # Join each point of a path to the one before it
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          lappend wires [concat $previous $point]
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT} {
        set previous {}
      }
    }
  }
  close $channel
}
set image [file join $build_dir $image_name.png]
save_image -area [list $left $bottom $right $top] -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option [list Nets/Signal $signal] -display_option [list Nets/Clock $signal] $image

# Write a box over each ECO cell, in pixels of the picture, for the marking step
set channel [open [file join $build_dir $image_name.draw] w]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set px0 [expr {round((double($x0) / $dbu - $left) / $resolution) - 2}]
  set px1 [expr {round((double($x1) / $dbu - $left) / $resolution) + 2}]
  set py0 [expr {round(($top - double($y1) / $dbu) / $resolution) - 2}]
  set py1 [expr {round(($top - double($y0) / $dbu) / $resolution) + 2}]
  puts $channel "rectangle $px0,$py0 $px1,$py1"
}
close $channel
set channel [open [file join $build_dir $image_name.wires] w]
foreach segment $wires {
  lassign $segment x0 y0 x1 y1
  set px0 [expr {round((double($x0) / $dbu - $left) / $resolution)}]
  set px1 [expr {round((double($x1) / $dbu - $left) / $resolution)}]
  set py0 [expr {round(($top - double($y0) / $dbu) / $resolution)}]
  set py1 [expr {round(($top - double($y1) / $dbu) / $resolution)}]
  puts $channel "line $px0,$py0 $px1,$py1"
}
close $channel
puts [format "Saved %s, %d ECO cells in %.1f x %.1f um" $image [llength $boxes] [expr {$right - $left}] [expr {$top - $bottom}]]
