# Floorplan and scan check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set design $::env(DESIGN)
# The level names the flow files and the floorplan's targets; both portrait tops are module kva_top
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : $design}]
if {[lsearch -exact {kva_bank kva_bank_wide kva_top kva_top_tall kva_top_wide} $level] < 0} {
  puts "FLOORPLAN CHECK FAIL: unknown level $level"
  exit 1
}
set portrait [expr {$level in {kva_top_tall kva_top_wide}}]
set bank_master [expr {$level eq "kva_top_wide" ? "kva_bank_wide" : "kva_bank"}]
set build_dir [file normalize $::env(PNR_BUILD_DIR)]
set misses {}

proc miss {message} {
  global misses
  lappend misses $message
  puts "MISS: $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# List the points of a routed net as routing level, x and y
# Every wire segment starts and ends on a point, so a wire that reaches into a corner region has a point there.
proc wire_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [[$decoder getLayer] getRoutingLevel] $x $y
    }
  }
  return $points
}

# Read the flow settings of the level
proc flow_fail {message} {
  error $message
}
source [file join $project_dir flow $level setup.tcl]

# Read the placed layout
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "Checking %s: die %.2f x %.2f um" $level $die_width $die_height]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
    miss "[plain_name $inst] is not placed"
  }
}

# Utilization of the free core area
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Utilization: %.1f%% (%.0f um2 of cells and taps over %.0f um2 of core less %.0f um2 of macros)" \
  $utilization $cell_area $core_area $macro_area]
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
if {$check_stage ne "2_place"} {
  puts "Utilization target not judged at stage $check_stage, because it holds at placement"
} elseif {$level in {kva_bank kva_bank_wide} && ($utilization > 60.0 || $utilization < 45.0)} {
  miss [format "bank utilization %.1f%% is outside 45%% to 60%% (target 53%%)" $utilization]
}

# Keep-out of the top, as rectangles at the north-east corner
# The landscape top keeps out 0.2 W by 0.25 H. The portrait top keeps out the process monitor,
# 63.6 by 66.25 um, and the specification's rule on its outline, 0.2 W by 0.25 H; each is checked.
set keep_outs {}
if {$level eq "kva_top"} {
  dict set keep_outs "0.2 W by 0.25 H" [list [expr {round(0.2 * [$die dx])}] [expr {round(0.25 * [$die dy])}]]
} elseif {$portrait} {
  set unit [$block getDbUnitsPerMicron]
  dict set keep_outs "monitor" [list [expr {round(63.6 * $unit)}] [expr {round(66.25 * $unit)}]]
  dict set keep_outs "rule, 0.2 W by 0.25 H" [list [expr {round(0.2 * [$die dx])}] [expr {round(0.25 * [$die dy])}]]
}
set keep_out_x0 [$die xMax]
set keep_out_y0 [$die yMax]
dict for {keep_name size} $keep_outs {
  set keep_out [list [expr {[$die xMax] - [lindex $size 0]}] [expr {[$die yMax] - [lindex $size 1]}] [$die xMax] [$die yMax]]
  lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
  set keep_out_x0 [expr {min($keep_out_x0, $keep_x0)}]
  set keep_out_y0 [expr {min($keep_out_y0, $keep_y0)}]
  puts [format "Keep-out (%s): %.2f %.2f to %.2f %.2f um" $keep_name [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
      miss "[plain_name $inst] lies in the keep-out ($keep_name)"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no placement blockage covers the keep-out ($keep_name)"
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0
          && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "no routing blockage on $layer_name covers the keep-out ($keep_name)"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7
            && [$shape xMax] > $keep_x0 && [$shape yMax] > $keep_y0} {
          miss "[$net getName] has a [$layer getName] shape in the keep-out ($keep_name)"
          break
        }
      }
    }
  }

  # Refuse signal wires below M8 in the keep-out, with a margin of 0.1 um on the wires' centre lines
  # The margin covers half the widest signal wire on M1 to M7 (0.064 um at double width on M6 and M7),
  # via enclosures and the router's patches (44 nm seen). It was 0.25 um, which refused wires that the
  # portrait top's router legally ran 0.10 to 0.22 um beside the keep-out's edges.
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach {wire_level x y} [wire_points $net] {
      incr wired
      if {$wire_level <= 7 && $x > $keep_x0 - $margin && $y > $keep_y0 - $margin} {
        miss "net [$net getName] has a wire on routing level $wire_level in the keep-out ($keep_name)"
        break
      }
    }
  }
  puts "Keep-out ($keep_name): $wired signal wire points read"
}

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

# The portrait top's band and east column, from where its banks stand
if {$portrait} {
  set portrait_band_y 0.0
  set portrait_array_east 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set portrait_band_y [expr {max($portrait_band_y, [um [[$inst getBBox] yMax]])}]
      set portrait_array_east [expr {max($portrait_array_east, [um [[$inst getBBox] xMax]])}]
    }
  }
  puts [format "Bank array: north band from y %.2f um, east column from x %.2f um" $portrait_band_y $portrait_array_east]

  # Egress span on the east edge, from above the bank array to the keep-out
  lassign [dict get {kva_top_tall {216.0 237.5} kva_top_wide {223.5 237.5}} $level] egress_low egress_high
}

set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set group_spans {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set sides [pin_side $bterm]
  if {[llength [$bterm getBPins]] == 0} {
    miss "pin $name is not placed"
    continue
  }
  set box [pin_box $bterm]
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
    miss "pin $name is on [[$box getTechLayer] getName], above $max_routing_layer"
  }
  if {$level in {kva_bank kva_bank_wide}} {
    set expected south
    foreach {group pattern} {pair {^pair_} result {^result_} sweep {^(sweep_|idle|table_empty)} scan {^scan_}} {
      if {[regexp $pattern $name]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $group_spans $group]} {
          lassign [dict get $group_spans $group] low high
          dict set group_spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
          dict set group_spans $group [list $x $x]
        }
      }
    }
  } elseif {$portrait} {
    # Portrait top: ingress beside the north band, egress between the array and the keep-out on M4 and M6,
    # the register port in the east column, clock, reset and scan west of the keep-out
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer_name [[$box getTechLayer] getName]
    if {[regexp {^pair[01]_} $name]} {
      set expected west
      if {$y < $portrait_band_y} {
        miss [format "pin %s at y %.2f um lies beside the bank array, below the band from %.2f um" $name $y $portrait_band_y]
      }
    } elseif {[regexp {^(spill|emit)_} $name]} {
      set expected east
      if {$y < $egress_low || $y > $egress_high} {
        miss [format "pin %s at y %.2f um lies outside y %g to %g um" $name $y $egress_low $egress_high]
      }
      if {$layer_name ne "M4" && $layer_name ne "M6"} {
        miss "pin $name is on $layer_name, expected M4 or M6"
      }
    } elseif {[regexp {^reg_} $name]} {
      set expected south
      if {$x < $portrait_array_east} {
        miss [format "pin %s at x %.2f um lies west of the east column from %.2f um" $name $x $portrait_array_east]
      }
    } elseif {[regexp {^(clk$|rst_n$|scan_)} $name]} {
      set expected north
      if {[$box xMax] > $keep_out_x0} {
        miss [format "pin %s at x %.2f um lies beside the keep-out" $name $x]
      }
    } else {
      set expected none
    }
  } elseif {[regexp {^pair[01]_} $name]} {
    set expected west
  } elseif {[regexp {^(spill|emit)_} $name]} {
    set expected east
    if {[$box yMax] > $keep_out_y0} {
      miss "pin $name lies beside the keep-out"
    }
  } elseif {[regexp {^(reg_|clk$|rst_n$|scan_)} $name]} {
    set expected south
  } else {
    set expected none
  }
  if {$sides ne $expected} {
    miss "pin $name is on the [join $sides ,] edge, expected $expected"
  }
}

# Bank ports in data-flow order from west to east
if {$level in {kva_bank kva_bank_wide}} {
  set previous ""
  foreach group {pair result sweep scan} {
    if {![dict exists $group_spans $group]} {
      miss "no $group pins"
      continue
    }
    if {$previous ne "" && [lindex [dict get $group_spans $group] 0] < [lindex [dict get $group_spans $previous] 1]} {
      miss "the $group pins are not east of the $previous pins"
    }
    set previous $group
  }
}

# Macro orientation and channels
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$design eq "kva_bank"} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $row] != 6} {
    miss "the bank holds [llength $row] macros, expected 6"
  }
  foreach {left right} $row pair {1 2 3} {
    if {$left eq "" || $right eq ""} {
      break
    }
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      miss "pair $pair is [$left getOrient]/[$right getOrient], expected MY/R0 with pins facing the channel"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < 4.0 || $channel > 8.0} {
      miss [format "pair %d channel is %.2f um, expected about 6" $pair $channel]
    }
    foreach inst [list $left $right] {
      # The pin snap onto routing tracks may move a memory by less than a track.
      if {abs([um [expr {[[$inst getBBox] yMax] - [$core yMax]}]]) > 0.1} {
        miss "[plain_name $inst] does not stand on the north edge of the core"
      }
    }
    if {$pair == 2 && [[$right getMaster] getName] ne "fakeram_256x64" && [[$left getMaster] getName] ne "fakeram_256x64"} {
      miss "the middle pair does not hold the meta memory"
    }
    puts [format "Pair %d: %s %s / %s %s, channel %.2f um" $pair [plain_name $left] [$left getOrient] [plain_name $right] [$right getOrient] $channel]
  }
} elseif {$level eq "kva_bank_wide"} {
  # Hold the die to the width of the bank
  if {abs($die_width - 120.53) > 0.06} {
    miss [format "die width %.2f um, expected that of the bank, 120.53" $die_width]
  }

  # Hold the row to memory A, key, meta and memory B, west to east, all on the north edge
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $row] != 4} {
    miss "the bank holds [llength $row] macros, expected 4"
  }
  set expected_row {
    {A fakeram7_256x256 {^g_accumulator\[0\]\.} MY}
    {key fakeram_256x128 {^u_key\.} R0}
    {meta fakeram_256x64 {^u_meta\.} MY}
    {B fakeram7_256x256 {^g_accumulator\[1\]\.} R0}
  }
  foreach inst $row expected $expected_row {
    if {$inst eq "" || $expected eq ""} {
      break
    }
    lassign $expected memory master_name pattern orient
    set name [plain_name $inst]
    if {[[$inst getMaster] getName] ne $master_name || ![regexp $pattern $name]} {
      miss "[[$inst getMaster] getName] $name stands where memory $memory ($master_name) belongs"
    }
    if {[$inst getOrient] ne $orient} {
      miss "$name is [$inst getOrient], expected $orient"
    }
    # The pin snap onto routing tracks may move a memory by less than a track.
    if {abs([um [expr {[[$inst getBBox] yMax] - [$core yMax]}]]) > 0.1} {
      miss "$name does not stand on the north edge of the core"
    }
  }

  # Measure each channel from a mirrored memory to the one east of it, and abut the others
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
      puts [format "Channel %s to %s: %.2f um" [plain_name $west] [plain_name $east] $gap]
      if {$gap > 12.0} {
        miss [format "channel between %s and %s is %.2f um, over 12" [plain_name $west] [plain_name $east] $gap]
      } elseif {$gap <= 0.0} {
        miss [format "%s and %s leave no channel for their pins (%.2f um)" [plain_name $west] [plain_name $east] $gap]
      }
    } elseif {$gap < 0.0 || $gap > 0.1} {
      miss [format "%s and %s do not abut (%.2f um apart)" [plain_name $west] [plain_name $east] $gap]
    }
  }
} else {
  # The landscape top's banks face south (R0); the portrait top's are mirrored about x (MX) to face north.
  # The queue memories stand in R0, pins facing west to the logic; the portrait top's stand west of the keep-out.
  set bank_orient [dict get {kva_top R0 kva_top_tall MX kva_top_wide MX} $level]
  set banks {}
  set memories 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
      if {[$inst getOrient] ne $bank_orient} {
        miss "[plain_name $inst] is [$inst getOrient], expected $bank_orient"
      }
    } elseif {[regexp {^fakeregfile_} [[$inst getMaster] getName]]} {
      incr memories
      if {[$inst getOrient] ne "R0"} {
        miss "[plain_name $inst] is [$inst getOrient], expected R0"
      }
      if {$portrait && ([[$inst getBBox] xMax] > $keep_out_x0 || [um [[$inst getBBox] yMin]] < $portrait_band_y)} {
        miss "[plain_name $inst] stands outside the north band west of the keep-out"
      }
    }
  }
  if {[llength $banks] != 4} {
    miss "the top holds [llength $banks] banks, expected 4"
  }
  if {$memories != 5} {
    miss "the top holds $memories queue memories, expected 5"
  }

  # Channels between neighbouring banks
  foreach first $banks {
    foreach second $banks {
      if {$first eq $second} {
        continue
      }
      lassign [box_of $first] ax0 ay0 ax1 ay1
      lassign [box_of $second] bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
        set gap [um [expr {$bx0 - $ax1}]]
      } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [um [expr {$by0 - $ay1}]]
      } else {
        continue
      }
      puts [format "Channel %s to %s: %.2f um" [plain_name $first] [plain_name $second] $gap]
      if {$gap > 12.0} {
        miss [format "channel between %s and %s is %.2f um, over 12" [plain_name $first] [plain_name $second] $gap]
      }
    }
  }

  # Aspect ratio: the landscape top 1.2 times as wide as tall, the portrait top 1.2 times as tall as wide
  # The portrait outline is 265 by 318 um, within 84,300 um2.
  if {$portrait} {
    set aspect [expr {$die_height / $die_width}]
    if {abs($die_width - 265.0) > 0.01 || abs($die_height - 318.0) > 0.01} {
      miss [format "die %.2f x %.2f um, expected 265.00 x 318.00" $die_width $die_height]
    }
    if {$die_width * $die_height > 84300.0} {
      miss [format "die area %.0f um2 is over 84,300" [expr {$die_width * $die_height}]]
    }
  } else {
    set aspect [expr {$die_width / $die_height}]
  }
  puts [format "Aspect ratio: %.3f" $aspect]
  if {abs($aspect - 1.2) > 0.024} {
    miss [format "aspect ratio %.3f is not within 2%% of 1.2" $aspect]
  }
}

# Routing layers of the flow
set spec_layer [dict get {kva_bank M6 kva_bank_wide M6 kva_top M7 kva_top_tall M7 kva_top_wide M7} $level]
if {$max_routing_layer ne $spec_layer} {
  miss "the flow routes up to $max_routing_layer, the specification allows $spec_layer"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach {wire_level x y} [wire_points $net] {
    if {$wire_level > $max_level} {
      miss "net [$net getName] is routed on routing level $wire_level"
      break
    }
  }
}

# Trace each clock pin back to a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain_name $bterm]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow each chain from its scan input
source [file join $project_dir flow lib scan.tcl]
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFFH|DFFL)} $master_name]} {
    miss "[plain_name $inst] ($master_name) is a plain flop with no reset, so it must be scanned"
  }
}
set chain_limit [dict get {kva_bank 1000 kva_bank_wide 1100 kva_top 1000 kva_top_tall 1000 kva_top_wide 1000} $level]
set chain_count 0
set flop_chain {}
set flop_clock {}
dict for {clock indices} $scan_chain_ports {
  foreach index $indices {
    lassign [trace_scan_chain $index] entries fault
    if {$fault ne ""} {
      miss "chain $index: $fault"
    }
    set clocks {}
    set length 0
    set last ""
    foreach entry $entries {
      set inst [lindex $entry 0]
      if {$inst eq "end"} {
        continue
      }
      if {![dict exists $scan_flops $inst]} {
        miss "chain $index passes [plain_name $inst], which is no scan flop of this level"
        continue
      }
      if {[dict get $scan_flops $inst]} {
        miss "[plain_name $inst] is on two chains"
      }
      dict set scan_flops $inst 1
      dict set flop_chain $inst $index
      dict set flop_clock $inst [clock_source [$inst findITerm CLK]]
      dict set clocks [dict get $flop_clock $inst] 1
      incr length
      set last $inst
    }
    if {$length > $chain_limit} {
      miss "chain $index holds $length flops, over [regsub {(\d)(\d{3})$} $chain_limit {\1,\2}]"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      miss "chain $index is clocked by '[join [dict keys $clocks] ,]', expected $clock alone"
    }
    if {$last ne ""} {
      foreach pattern $scan_avoid_last {
        if {[string match $pattern [plain_name $last]]} {
          miss "chain $index ends on a synchronizer's first stage [plain_name $last]"
        }
      }
    }
    puts "Chain $index: $length flops on [join [dict keys $clocks] ,]"
    incr chain_count
  }
}
set off_chain 0
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    incr off_chain
    if {$off_chain <= 5} {
      miss "scan flop [plain_name $inst] is on no chain"
    }
  }
}
if {$off_chain > 5} {
  miss "[expr {$off_chain - 5}] further scan flops are on no chain"
}
puts "Scan: [dict size $scan_flops] scan flops on $chain_count chains"

# Spare-cell islands of the portrait tops and the banks
# An island stands about every 25 um over the level's regions, and every logic cell there must have
# an island centre within 20 um. The portrait tops' regions are the north band, the corridor under
# the keep-out and the east column, and on kva_top_wide also the channel between the bank rows. The
# banks' are the south band, the memory channels (three in kva_bank, two in kva_bank_wide) and the
# space under the meta memory.
proc island_grid {name x0 y0 x1 y1 pitch {shape {}}} {
  # Round the count on each side half down, in whole database units
  # The corridor, exactly 2.5 pitches wide (62.5 um), takes 2 columns 31.25 um apart. That is the grid
  # that the placement stage made there.
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch - 0.5)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch - 0.5)))}]
  if {$shape ne ""} {
    lassign $shape columns rows
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list "$name row $row column $column" \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return [list $columns $rows $points]
}

proc boxes_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer outer_x0 outer_y0 outer_x1 outer_y1
  return [expr {$x0 >= $outer_x0 && $y0 >= $outer_y0 && $x1 <= $outer_x1 && $y1 <= $outer_y1}]
}

# Follow a clock pin back through buffers and inverters alone to a port, counting the inversions
proc clock_branch_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [plain_name $bterm] $inversions [$iterm getNet]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [list "" $inversions [$iterm getNet]]
    }
    incr inversions [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inversions [$iterm getNet]]
}

if {$level in {kva_top kva_top_tall kva_top_wide kva_bank kva_bank_wide}} {
  set unit [$block getDbUnitsPerMicron]
  set island_pitch [expr {round(25.0 * $unit)}]
  set island_reach 20.0
  set island_tolerance 2.0
  set halo [expr {round(1.08 * $unit)}]
  set island_roles {inv nand2 nor2 and2 or2 aoi22 oai22 xor2 xnor2 buf flop0 flop1 tielo}

  # Take the mix from the level's settings, held to the roles, flops and tie cell of the plan
  set island_masters {}
  if {![info exists spare_cells]} {
    miss "the level's settings give no spare-cell mix"
  } else {
    foreach entry $spare_cells {
      dict set island_masters {*}$entry
    }
  }
  if {[lsort [dict keys $island_masters]] ne [lsort $island_roles]} {
    miss "the spare-cell mix has the roles '[dict keys $island_masters]', expected '$island_roles'"
  }
  foreach {role pattern} {flop0 SDFHx1_* flop1 SDFHx1_* tielo TIELOx1_*} {
    if {[dict exists $island_masters $role] && ![string match $pattern [dict get $island_masters $role]]} {
      miss "the spare-cell mix makes $role a [dict get $island_masters $role], expected $pattern"
    }
  }

  # Find the boxes that no island may cover, and the halos of every macro
  set bank_boxes {}
  set halo_boxes {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$level in {kva_bank kva_bank_wide} || [[$inst getMaster] getName] eq $bank_master} {
      dict set bank_boxes [plain_name $inst] [list $x0 $y0 $x1 $y1]
    }
    dict set halo_boxes [plain_name $inst] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set array_x0 [tcl::mathfunc::min {*}[lmap box [dict values $bank_boxes] {lindex $box 0}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap box [dict values $bank_boxes] {lindex $box 1}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box [dict values $bank_boxes] {lindex $box 2}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap box [dict values $bank_boxes] {lindex $box 3}]]

  # Lay the grid over the regions, found as the placement stage found them
  if {$portrait} {
    set regions [dict create \
      band [list [$core xMin] $array_y1 $keep_out_x0 [$core yMax]] \
      corridor [list $keep_out_x0 $array_y1 [$core xMax] $keep_out_y0] \
      east [list $array_x1 [$core yMin] [$core xMax] $array_y1]]
    if {$level eq "kva_top_wide"} {
      set south_top [tcl::mathfunc::min {*}[lmap box [dict values $bank_boxes] {lindex $box 3}]]
      set north_bottom [tcl::mathfunc::max {*}[lmap box [dict values $bank_boxes] {lindex $box 1}]]
      dict set regions rows [list $array_x0 $south_top $array_x1 $north_bottom]
    }
  } elseif {$level eq "kva_top"} {
    # The landscape top's strip under the banks, the east column up to the keep-out and the channels
    # that its settings give islands
    set west_x1 [tcl::mathfunc::min {*}[lmap box [dict values $bank_boxes] {lindex $box 2}]]
    set east_x0 [tcl::mathfunc::max {*}[lmap box [dict values $bank_boxes] {lindex $box 0}]]
    set south_top [tcl::mathfunc::min {*}[lmap box [dict values $bank_boxes] {lindex $box 3}]]
    set north_bottom [tcl::mathfunc::max {*}[lmap box [dict values $bank_boxes] {lindex $box 1}]]
    set channels [dict create \
      rows [list $array_x0 $south_top $array_x1 $north_bottom] \
      columns_south [list $west_x1 $array_y0 $east_x0 $south_top] \
      columns_north [list $west_x1 $north_bottom $east_x0 $array_y1]]
    set regions [dict create \
      strip [list [$core xMin] [$core yMin] $array_x1 $array_y0] \
      east [list $array_x1 [$core yMin] [$core xMax] $keep_out_y0]]
    dict for {channel box} $channels {
      if {[regsub {_.*} $channel ""] in $spare_channels} {
        dict set regions $channel $box
      }
    }
  } else {
    set regions [dict create band [list [$core xMin] [$core yMin] [$core xMax] $array_y0]]
    set channel_number 0
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
        dict set regions channel$channel_number [list [[$west getBBox] xMax] $array_y0 [[$east getBBox] xMin] [$core yMax]]
        incr channel_number
      }
    }

    # Add the space under each memory whose bottom stands over 1 um above the row's lowest
    set under_number 0
    foreach inst $row {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$y0 - $array_y0 > $unit} {
        dict set regions under$under_number [list $x0 $array_y0 $x1 $y0]
        incr under_number
      }
    }
  }
  set grid_points {}
  set grid_shapes {}
  set by_region [expr {[info exists spare_grid_by_region] && $spare_grid_by_region}]
  dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set shape [expr {$by_region ? [spare_region_grid [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] : {}}]
    lassign [island_grid $region {*}$box $island_pitch $shape] columns rows points
    if {$by_region} {
      lappend grid_shapes [format "%s %d x %d (%.2f x %.2f um)" $region $columns $rows \
        [um [expr {($x1 - $x0) / $columns}]] [um [expr {($y1 - $y0) / $rows}]]]
    } else {
      lappend grid_shapes "$region $columns x $rows"
    }
    set grid_points [concat $grid_points $points]
  }

  # Move the grid point of each island that the level's settings offset, by the island's name
  # The placement stage names the islands spare_00 and up in the order of the grid points.
  if {[info exists spare_offsets]} {
    dict for {island offset} $spare_offsets {
      if {![regexp {^spare_(\d+)$} $island -> number] || [scan $number %d] >= [llength $grid_points]} {
        miss "the settings offset $island, which no grid point makes"
        continue
      }
      set index [scan $number %d]
      lassign [lindex $grid_points $index] label grid_x grid_y
      lassign $offset offset_x offset_y
      lset grid_points $index [list "$label offset $offset_x $offset_y" \
        [expr {$grid_x + round($offset_x * $unit)}] [expr {$grid_y + round($offset_y * $unit)}]]
      puts [format "Spare grid: %s moved by %g %g um" $island $offset_x $offset_y]
    }
  }
  puts "Spare grid: [join $grid_shapes {, }], [llength $grid_points] points[expr {$by_region ? {} : { at 25 um nominal}}]"

  # Gather the islands by name
  set islands {}
  foreach inst $cells {
    if {[regexp {^spare_(\d+)_(.*)$} [plain_name $inst] -> number role]} {
      dict set islands spare_$number $role $inst
    }
  }
  set island_cells 0
  dict for {island members} $islands {
    incr island_cells [dict size $members]
  }
  set placed_cells [llength $cells]

  # Check each island's mix, placement and place
  set island_centres {}
  dict for {island members} $islands {
    set roles [dict keys $members]
    if {[lsort $roles] ne [lsort $island_roles]} {
      miss "$island holds '[lsort $roles]', expected one of each of '[lsort $island_roles]'"
    }
    set boxes {}
    dict for {role inst} $members {
      set master_name [[$inst getMaster] getName]
      if {[dict exists $island_masters $role] && $master_name ne [dict get $island_masters $role]} {
        miss "${island}_$role is a $master_name, expected [dict get $island_masters $role]"
      }
      if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
        miss "${island}_$role is [$inst getPlacementStatus], expected FIXED"
      }
      set box [box_of $inst]
      lappend boxes $box
      dict for {keep_name size} $keep_outs {
        if {[boxes_overlap $box [list [expr {[$die xMax] - [lindex $size 0]}] [expr {[$die yMax] - [lindex $size 1]}] [$die xMax] [$die yMax]]]} {
          miss "spare cell ${island}_$role lies in the keep-out ($keep_name)"
        }
      }
      set over_bank 0
      dict for {bank bank_box} $bank_boxes {
        if {[boxes_overlap $box $bank_box]} {
          miss "${island}_$role lies over $bank"
          set over_bank 1
        }
      }
      set in_channel 0
      foreach channel {rows columns_south columns_north} {
        if {[dict exists $regions $channel] && [box_inside $box [dict get $regions $channel]]} {
          set in_channel 1
        }
      }
      if {($portrait || $level eq "kva_top") && !$over_bank && [boxes_overlap $box [list $array_x0 $array_y0 $array_x1 $array_y1]]
          && !$in_channel} {
        miss "${island}_$role lies in a channel between the banks"
      }
      dict for {macro halo_box} $halo_boxes {
        if {[boxes_overlap $box $halo_box]} {
          miss "${island}_$role lies over the 1.08 um halo of $macro"
        }
      }
    }

    # Keep every cell of the island inside one region
    set outside 0
    foreach box $boxes {
      set inside 0
      dict for {region region_box} $regions {
        if {[box_inside $box $region_box]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    if {$outside} {
      miss "$island has $outside of its [llength $boxes] cells outside the island regions"
    }

    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2.0}]
    dict set island_centres $island [list [um $x] [um $y]]
  }

  # Count the islands against the grid and the limits
  # Placed cells are every standard cell but fill and decap, taps included, the count that the
  # placement stage's utilization report gives. The share of logic cells alone is printed beside it.
  # The wide bank has no cap on the cell count, since its grid is far smaller than the tops'.
  lassign [dict get {kva_top {850 3.0} kva_top_tall {600 2.0} kva_top_wide {700 2.5} kva_bank {220 1.5} kva_bank_wide {{} 2.0}} $level] cell_cap share_cap
  set island_count [dict size $islands]
  if {$island_count != [llength $grid_points]} {
    miss "$island_count spare islands, expected one on each of the [llength $grid_points] grid points"
  }
  if {$cell_cap ne "" && $island_cells >= $cell_cap} {
    miss "the spare islands hold $island_cells cells, $cell_cap or more"
  }
  if {100.0 * $island_cells / $placed_cells >= $share_cap} {
    miss [format "the spare islands hold %.2f%% of the %d placed cells, %g%% or more" [expr {100.0 * $island_cells / $placed_cells}] $placed_cells $share_cap]
  }

  # Stand exactly one island on each grid point, within 2 um of it, and none elsewhere
  set matched {}
  foreach point $grid_points {
    lassign $point label grid_x grid_y
    set grid_x [um $grid_x]
    set grid_y [um $grid_y]
    set near {}
    dict for {island centre} $island_centres {
      lassign $centre x y
      if {hypot($x - $grid_x, $y - $grid_y) <= $island_tolerance} {
        lappend near $island
        dict set matched $island 1
      }
    }
    if {[llength $near] == 0} {
      miss [format "no spare island within %.1f um of grid point %s at %.2f %.2f um" $island_tolerance $label $grid_x $grid_y]
    } elseif {[llength $near] > 1} {
      miss [format "islands %s share grid point %s at %.2f %.2f um" [join $near ,] $label $grid_x $grid_y]
    }
  }
  dict for {island centre} $island_centres {
    if {![dict exists $matched $island]} {
      miss [format "%s at %.2f %.2f um stands on no grid point" $island {*}$centre]
    }
  }

  # Measure each logic cell in the regions to its nearest island
  # Fill, decap, taps, end caps and antenna diodes carry no logic that an ECO would change, and the
  # taps stand in every row at a fixed pitch, so they are left out. The spare cells are too.
  set logic_cells 0
  set region_cells 0
  set outside_cells 0
  set far_cells 0
  set worst 0.0
  set worst_cell ""
  foreach inst $cells {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    incr logic_cells
    if {[regexp {^spare_\d+_} [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    dict for {region region_box} $regions {
      lassign $region_box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside_cells
      continue
    }
    incr region_cells
    set x [um $x]
    set y [um $y]
    set nearest ""
    dict for {island centre} $island_centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      set nearest Inf
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s at %.2f %.2f um" [plain_name $inst] $x $y]
    }
    if {$nearest > $island_reach} {
      incr far_cells
      if {$far_cells <= 5} {
        miss [format "%s at %.2f %.2f um has no spare island within %.0f um (nearest %.2f um)" [plain_name $inst] $x $y $island_reach $nearest]
      }
    }
  }
  if {$far_cells > 5} {
    miss "[expr {$far_cells - 5}] further logic cells in the island regions have no spare island within 20 um"
  }
  if {$region_cells == 0} {
    miss "no logic cell lies in the island regions"
  }

  # Count the logic cells of each channel that its settings leave without islands, and those of them
  # out of reach
  if {$level eq "kva_top"} {
    dict for {channel box} $channels {
      if {[dict exists $regions $channel]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set inside 0
      set out_of_reach 0
      foreach inst $cells {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
          continue
        }
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        incr inside
        set nearest Inf
        dict for {island centre} $island_centres {
          set nearest [expr {min($nearest, hypot([um $x] - [lindex $centre 0], [um $y] - [lindex $centre 1]))}]
        }
        if {$nearest > $island_reach} {
          incr out_of_reach
        }
      }
      puts [format "Channel %s without islands: %d logic cells, %d of them beyond %.0f um of an island" \
        $channel $inside $out_of_reach $island_reach]
    }
  }

  # Hang each island's flops on one clock, that of the logic around it, and on that clock's chains
  # A spare flop's clock is followed through buffers and inverters alone and must arrive uninverted.
  # The logic's clock is the one of most of the 16 other scan flops nearest to the island, at any
  # distance, a tie going to the clock of the nearer flops, as the placement stage chose it. Flops
  # that no chain reached are traced too, so that a broken chain leaves the vote whole.
  set others {}
  foreach inst [dict keys $scan_flops] {
    if {[regexp {^spare_\d+_} [plain_name $inst]]} {
      continue
    }
    set clock [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : [clock_source [$inst findITerm CLK]]}]
    set box [$inst getBBox]
    lappend others [list $clock [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $others] == 0} {
    miss "no scan flop outside the islands to take their clock from"
  }
  set chain_clocks [dict keys $scan_chain_ports]
  set island_clocks {}
  dict for {island members} $islands {
    set roots {}
    foreach role {flop0 flop1} {
      if {![dict exists $members $role]} {
        continue
      }
      set flop [dict get $members $role]
      lassign [clock_branch_root [$flop findITerm CLK]] root inversions net
      if {$root ni $chain_clocks} {
        set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        miss "${island}_$role has its clock on $net_name, which no buffered branch of [join $chain_clocks { or }] reaches"
        continue
      }
      if {$inversions % 2} {
        miss "${island}_$role hangs on an inverted branch of $root ($inversions inverters)"
      }
      dict set roots $root 1
      if {![dict exists $flop_chain $flop]} {
        miss "${island}_$role is on no scan chain"
      } elseif {[dict get $flop_chain $flop] ni [dict get $scan_chain_ports $root]} {
        miss "${island}_$role is on chain [dict get $flop_chain $flop], not on a chain of $root"
      }
    }
    if {[dict size $roots] > 1} {
      miss "$island has its flops on [join [dict keys $roots] { and }]"
    }
    if {[dict size $roots] != 1} {
      continue
    }
    set clock [lindex [dict keys $roots] 0]
    dict incr island_clocks $clock
    lassign [dict get $island_centres $island] x y
    set distances [lmap entry $others {
      lassign $entry other_clock other_x other_y
      list [expr {hypot($other_x - $x, $other_y - $y)}] $other_clock
    }]
    set votes {}
    foreach entry [lrange [lsort -real -index 0 $distances] 0 15] {
      dict incr votes [lindex $entry 1]
    }
    set logic_clock ""
    dict for {candidate total} $votes {
      if {$logic_clock eq "" || $total > [dict get $votes $logic_clock]} {
        set logic_clock $candidate
      }
    }
    if {$logic_clock ne $clock} {
      miss "$island has its flops on $clock, while most of the 16 scan flops nearest to it are on '$logic_clock' ([join [lmap {name total} $votes {format %s:%d $name $total}] {, }])"
    }
  }

  # Tie every spare gate input and flop D to the island's tie cell and leave every gate output open
  # A spare that a metal-only change has taken is listed in CHECK_SPARES_USED and left out.
  set used {}
  if {[info exists ::env(CHECK_SPARES_USED)]} {
    foreach name [split [string map {, " "} $::env(CHECK_SPARES_USED)]] {
      if {$name eq ""} {
        continue
      }
      if {![regexp {^(spare_\d+)_(.*)$} $name -> island role] || ![dict exists $islands $island $role]} {
        miss "used spare $name is no spare cell of this layout"
        continue
      }
      dict set used $name 1
    }
    puts "Spares used, held to no tie rule: [expr {[dict size $used] ? [join [dict keys $used] { }] : {none}}]"
  }
  dict for {island members} $islands {
    set tie_net [$block findNet ${island}_tie]
    if {$tie_net eq "NULL"} {
      miss "$island has no tie net ${island}_tie"
      continue
    }
    dict for {role inst} $members {
      if {[dict exists $used ${island}_$role]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$role eq "tielo"} {
          set expected [expr {$pin eq "L" ? "tie" : "open"}]
        } elseif {$role in {flop0 flop1}} {
          set expected [expr {$pin eq "D" ? "tie" : "any"}]
        } else {
          set expected [expr {[$mterm getIoType] eq "INPUT" ? "tie" : "open"}]
        }
        if {$expected eq "tie" && $net ne $tie_net} {
          miss "${island}_$role/$pin is on $net_name, expected ${island}_tie"
        } elseif {$expected eq "open" && $net ne "NULL"} {
          miss "${island}_$role/$pin drives $net_name, expected unconnected"
        }
      }
    }
  }

  set summary [format "Spare islands: %d islands, %d cells (%.2f%% of %d placed cells, %.2f%% of %d logic cells), clocks %s" \
    $island_count $island_cells [expr {100.0 * $island_cells / $placed_cells}] $placed_cells \
    [expr {100.0 * $island_cells / max(1, $logic_cells)}] $logic_cells \
    [join [lmap {name total} $island_clocks {format %s:%d $name $total}] { }]]
  append summary [format ", worst distance %.2f um over %d logic cells in the regions (%s), %d logic cells outside the regions" \
    $worst $region_cells $worst_cell $outside_cells]
  puts $summary
}

# Verdict
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
