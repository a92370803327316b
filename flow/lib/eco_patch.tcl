# ECO netlist patch and change report

# Read the worst setup and hold slack of each corner, in ps
proc eco_slack_summary {corners} {
  set summary {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set summary $corner setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set summary $corner hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  return $summary
}

# Record each start cell's master and place, each start net's pin count, and the fill
proc eco_record_start {} {
  set block [ord::get_db_block]
  set cells {}
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master isFiller]} {
      lappend fill [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
      continue
    }
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  puts "ECO: start has [dict size $cells] cells, [llength $fill] fill cells and [dict size $nets] nets"
  set ::eco_touched {}
  set ::eco_removed {}
  set ::eco_fill_removed {}
  return [dict create cells $cells nets $nets fill $fill]
}

# Name an instance or net as the database does, with escaped brackets
proc eco_db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# Read a flat netlist into instances {name {master {pin net ...}}} and its input port bits
proc eco_read_netlist {path} {
  if {![file readable $path]} {
    flow_fail "the patch netlist $path can't be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set insts {}
  set inputs {}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> msb lsb name]} {
      if {$msb eq ""} {
        lappend inputs $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend inputs "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^  (\S+) (\\\S+|\S+)\s+\($} $line -> master name]} {
      set current [string trimleft $name \\]
      set current_master $master
      set connections {}
    } elseif {$current ne "" && [regexp {^\s+\.(\w+)\(\\?([^ )]+)\s*\),?$} $line -> pin net]} {
      dict set connections $pin $net
    } elseif {$current ne "" && [regexp {^\s+\);} $line]} {
      dict set insts $current [list $current_master $connections]
      set current ""
    }
  }
  if {$current ne ""} {
    flow_fail "the patch netlist ends inside instance $current"
  }
  puts "ECO: patch netlist has [dict size $insts] instances and [llength $inputs] input bits"
  return [dict create insts $insts inputs $inputs]
}

# Remove a net that drives nothing, with the logic that only fed it
proc eco_sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
  eco_sweep_names $inputs
}

# Sweep nets by name, each once, passing over those that an earlier sweep removed
# A gate with two inputs on one net, or two cones that share a net, name it twice, and the first sweep
# can destroy it.
proc eco_sweep_names {names} {
  set block [ord::get_db_block]
  set seen {}
  foreach name $names {
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    eco_touch $net
    eco_sweep $net
  }
}

# Copy the fan-in cones of the changed and new registers from the patch netlist into the block
proc eco_apply_patch {patch changed_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set insts [dict get $patch insts]
  set inputs {}
  foreach bit [dict get $patch inputs] {
    dict set inputs $bit 1
  }

  # Find each net's driver and the registers of the patch
  set masters {}
  set drivers {}
  set targets {}
  set new_registers {}
  dict for {name entry} $insts {
    lassign $entry master_name connections
    if {![dict exists $masters $master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "the patch uses $master_name, which no LEF gives"
      }
      dict set masters $master_name $master
    }
    set master [dict get $masters $master_name]
    dict for {pin net} $connections {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        flow_fail "$master_name has no pin $pin ($name)"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $name $pin]
      }
    }
    if {![$master isSequential]} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name]} {
        flow_fail "new register $name is a $master_name, which has no scan twin"
      }
      lappend new_registers $name
      lappend targets $name
      continue
    }
    foreach pattern $changed_patterns {
      if {[string match $pattern $name]} {
        lappend targets $name
        break
      }
    }
  }
  if {![llength $targets]} {
    flow_fail "the patch has no new register and matches no changed register"
  }
  puts "ECO: [llength $new_registers] new registers, [expr {[llength $targets] - [llength $new_registers]}] changed"

  # Walk back from the registers' data inputs to registers, macros and input ports
  set cone {}
  set boundary {}
  set pending {}
  foreach name $targets {
    lassign [dict get $insts $name] master_name connections
    dict for {pin net} $connections {
      if {$pin ne "CLK" && [[[dict get $masters $master_name] findMTerm $pin] getIoType] eq "INPUT"} {
        lappend pending $net
      }
    }
  }
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {![dict exists $drivers $net]} {
      if {![dict exists $inputs $net]} {
        flow_fail "patch net $net has no driver"
      }
      dict set boundary $net [list port $net]
      continue
    }
    lassign [dict get $drivers $net] name pin
    set master [dict get $masters [lindex [dict get $insts $name] 0]]
    if {[$master isSequential] || [$master isBlock]} {
      if {[lsearch -exact $new_registers $name] < 0} {
        dict set boundary $net [list pin $name $pin]
      }
      continue
    }
    dict set cone $name 1
    dict for {input_pin input_net} [lindex [dict get $insts $name] 1] {
      if {[[$master findMTerm $input_pin] getIoType] eq "INPUT"} {
        lappend pending $input_net
      }
    }
  }
  puts "ECO: cones hold [dict size $cone] gates and meet the start at [dict size $boundary] nets"

  # Map the boundary nets onto the start's nets, past any input port buffer
  set net_map {}
  dict for {net source} $boundary {
    if {[lindex $source 0] eq "port"} {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "input port $net of the patch is missing from the start"
      }
      set db_net [$bterm getNet]
      foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match port_buffer* [$inst getName]]} {
          set db_net [[$inst findITerm Y] getNet]
          break
        }
      }
    } else {
      lassign $source kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_fail "register or macro $name of the patch is missing from the start"
      }
      set iterm [$inst findITerm $pin]
      set db_net [$iterm getNet]
      if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block "eco_open_[dict size $net_map]"]
        $iterm connect $db_net
      }
    }
    eco_touch $db_net
    dict set net_map $net $db_net
  }

  # Give every net that a cone gate or a new register drives a new net
  set serial 0
  foreach name [concat [dict keys $cone] $new_registers] {
    lassign [dict get $insts $name] master_name connections
    set master [dict get $masters $master_name]
    dict for {pin net} $connections {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && ![dict exists $net_map $net]} {
        dict set net_map $net [odb::dbNet_create $block "eco_net_[incr serial]"]
      }
    }
  }

  # Create the cone gates
  set created {}
  set gate 0
  foreach name [dict keys $cone] {
    lassign [dict get $insts $name] master_name connections
    set inst [odb::dbInst_create $block [dict get $masters $master_name] "eco_cell_[incr gate]"]
    dict for {pin net} $connections {
      [$inst findITerm $pin] connect [dict get $net_map $net]
    }
    lappend created $inst
  }

  # Create the new registers as scan flops
  set new_flops {}
  foreach name $new_registers {
    lassign [dict get $insts $name] master_name connections
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_db_name $name]]
    foreach pin {D QN} {
      [$inst findITerm $pin] connect [dict get $net_map [dict get $connections $pin]]
    }
    lappend created $inst
    lappend new_flops $inst
  }

  # Move the changed registers onto their new cones, and sweep the old ones
  set reference ""
  set old_nets {}
  foreach name $targets {
    if {[lsearch -exact $new_registers $name] >= 0} {
      continue
    }
    set inst [$block findInst $name]
    if {$reference eq ""} {
      set reference $inst
    }
    lassign [dict get $insts $name] master_name connections
    dict for {pin net} $connections {
      if {$pin eq "CLK" || [[[dict get $masters $master_name] findMTerm $pin] getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      set new_net [dict get $net_map $net]
      if {$old_net eq $new_net} {
        continue
      }
      $iterm disconnect
      $iterm connect $new_net
      if {$old_net ne "NULL"} {
        lappend old_nets [$old_net getName]
      }
    }
  }
  if {$reference eq ""} {
    flow_fail "the patch changes no start register, so no clock leaf can be copied"
  }
  eco_sweep_names $old_nets
  puts "ECO: [llength $created] cells created, [llength $::eco_removed] swept, [dict size $::eco_touched] start nets touched"
  return [dict create new_flops $new_flops new_insts $created reference_register $reference]
}

# Copy the driver of a reference register's pin net, fed from the same parent, for the given flops
proc eco_copy_leaf {reference pin flops name} {
  set block [ord::get_db_block]
  set net [[$reference findITerm $pin] getNet]
  set driver_iterm [$net getFirstOutput]
  if {$driver_iterm eq "NULL"} {
    flow_fail "[$reference getName]/$pin has no driving cell to copy"
  }
  set driver [$driver_iterm getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      eco_touch [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $leaf_net
    }
  }
  foreach flop $flops {
    [$flop findITerm $pin] connect $leaf_net
  }
  puts "ECO: $name is a [[$driver getMaster] getName] beside [$driver getName], driving [llength $flops] $pin pins"
  return $copy
}

# Place new cells near what they connect to, then legalize them with every start cell locked
proc eco_place_new {insts start} {

  # Put each unplaced cell at the mean place of its placed neighbours
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      if {[$inst isPlaced]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced] && ![[$neighbour getMaster] isBlock]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $insts {
    if {![$inst isPlaced]} {
      flow_fail "new cell [$inst getName] has no placed neighbour"
    }
  }

  # Legalize with the start cells locked, then give them their status back
  eco_lock_start $start 1
  detailed_placement
  eco_lock_start $start 0
  eco_check_start $start
  puts "ECO: [llength $insts] new cells legalized, no start cell moved or resized"
}

# Lock every start cell in place, or give each its own status back
proc eco_lock_start {start on} {
  set block [ord::get_db_block]
  dict for {name entry} [dict get $start cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    $inst setPlacementStatus [expr {$on ? "LOCKED" : [lindex $entry 4]}]
  }
}

# Sort the start cells that are gone, or have another master or place, by kind of change
proc eco_start_changes {start} {
  set block [ord::get_db_block]
  set changes [dict create removed {} resized {} moved {}]
  dict for {name entry} [dict get $start cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend changes removed $name
      continue
    }
    lassign $entry master_name x y orient
    if {[[$inst getMaster] getName] ne $master_name} {
      dict lappend changes resized $name
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  return $changes
}

proc eco_new_insts {start} {
  set cells [dict get $start cells]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend found $inst
    }
  }
  return $found
}

# Keep repair off every start cell and net, or give them back
proc eco_hold_start {start on} {
  set new_cells [lmap inst [eco_new_insts $start] {$inst getName}]
  set new_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists [dict get $start nets] [$net getName]]} {
      lappend new_nets [$net getName]
    }
  }
  if {$on} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells $new_cells]
    unset_dont_touch [get_nets $new_nets]
  } else {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
  }
  eco_lock_start $start $on
  puts "ECO: dont_touch and lock [expr {$on ? "set on" : "cleared from"}] every start cell and net, [llength $new_cells] new cells and [llength $new_nets] new nets free"
}

# Free the start's signal nets for buffering, with its cells and clock nets still held
proc eco_free_start_nets {} {
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    unset_dont_touch [get_nets [$net getName]]
    incr freed
  }
  puts "ECO: $freed signal nets free for buffers, cells and clock nets still held"
}

# Fail on a start cell that moved, has another master, or is gone without being swept
proc eco_check_start {start} {
  set changes [eco_start_changes $start]
  set faults {}
  foreach name [dict get $changes removed] {
    if {[lsearch -exact $::eco_removed $name] < 0} {
      lappend faults "$name was removed"
    }
  }
  foreach kind {resized moved} {
    foreach name [dict get $changes $kind] {
      lappend faults "$name was $kind"
    }
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] start cells changed, first [lindex $faults 0]"
  }
}

# Insert the new flops into the chain after the reference register, nearest first
proc eco_stitch_chain {reference flops} {
  set qn_net [[$reference findITerm QN] getNet]
  set reach [scan_net_reach $qn_net]
  if {[llength $reach] != 1} {
    flow_fail "[$reference getName] feeds [llength $reach] scan inputs or ports"
  }
  lassign [lindex $reach 0] kind target

  # Order the flops by a nearest-neighbour walk from the reference
  set remaining $flops
  lassign [$reference getLocation] x y
  set ordered {}
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
  }

  # Chain them and hand the old successor the last one's output
  eco_touch $qn_net
  set previous $qn_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if {$kind eq "port"} {
    set bterm [[ord::get_db_block] findBTerm $target]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    set successor $target
  } else {
    set iterm [$target findITerm SI]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $previous
    set successor [$target getName]
  }
  eco_touch $old_net
  eco_sweep $old_net
  puts "ECO: [llength $ordered] flops stitched between [$reference getName] and $successor"
}

# Find the clock pins of the reference register's module on clk, the new flops left out
proc eco_core_clock_pins {reference flops} {
  set module [lindex [split [$reference getName] .] 0]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $flops $inst] >= 0 || ![string match ${module}.* [$inst getName]]
        || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch -exact [lmap clock_object [get_property $pin clocks] {get_name $clock_object}] clk] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Size the new leaf up while its flops see a slower clock edge than the module's own flops
# The copy drives flops that legalization spread over more rows than the original leaf's.
proc eco_size_clock_leaf {leaf reference flops sizes} {
  set new_pins [lmap flop $flops {get_pins [$flop getName]/CLK}]
  set core_slew [eco_worst_slew [eco_core_clock_pins $reference $flops]]
  set index [lsearch -exact $sizes [[$leaf getMaster] getName]]
  while {1} {
    set slew [eco_worst_slew $new_pins]
    puts [format "ECO clock leaf: %s gives %.1f ps of slew, the module's own leaves up to %.1f ps" \
      [[$leaf getMaster] getName] $slew $core_slew]
    if {$slew <= $core_slew || $index < 0 || $index + 1 >= [llength $sizes]} {
      break
    }
    incr index
    $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    estimate_parasitics -placement
  }
}

# Report the new clock leaf against the register core's leaves
proc eco_report_clock_leaf {reference flops corner budget} {
  global report_dir
  set clock [lindex [get_clocks clk] 0]
  set module [lindex [split [$reference getName] .] 0]
  set new_arrivals {}
  set new_slews {}
  foreach flop $flops {
    set pin [get_pins [$flop getName]/CLK]
    lappend new_arrivals [clock_arrival $pin $clock $corner]
    lappend new_slews [get_property $pin slew_max]
  }
  set core_arrivals {}
  set core_slews {}
  foreach pin [eco_core_clock_pins $reference $flops] {
    lappend core_arrivals [clock_arrival $pin $clock $corner]
    lappend core_slews [get_property $pin slew_max]
  }
  set mean_new [expr {[tcl::mathop::+ {*}$new_arrivals] / [llength $new_arrivals]}]
  set mean_core [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
  set lines [list \
    [format "ECO clock leaf (%s): %d new flops at %.1f to %.1f ps, mean %.1f ps, slew up to %.1f ps" $corner \
      [llength $flops] [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals] $mean_new \
      [tcl::mathfunc::max {*}$new_slews]] \
    [format "ECO clock leaf (%s): %d %s flops on clk at %.1f to %.1f ps, mean %.1f ps, slew up to %.1f ps" $corner \
      [llength $core_arrivals] $module [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] \
      $mean_core [tcl::mathfunc::max {*}$core_slews]] \
    [format "ECO clock leaf (%s): new leaf %.1f ps from the %s mean, against a skew budget of %.1f ps" $corner \
      [expr {$mean_new - $mean_core}] $module $budget]]
  set channel [open [file join $report_dir eco_clock_leaf.rpt] w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  if {abs($mean_new - $mean_core) > $budget} {
    flow_fail [format "the new clock leaf is %.1f ps from the %s leaves, over the %.1f ps budget" \
      [expr {$mean_new - $mean_core}] $module $budget]
  }
}

# Cut the wires of every touched start net, so that the router connects its new pins
proc eco_release_wires {start} {
  set block [ord::get_db_block]
  dict for {name count} [dict get $start nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] != $count} {
      dict set ::eco_touched $name 1
    }
  }
  set released 0
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "ECO: wires of $released touched start nets released for routing"
}

# Put back the start's fill where no new cell stands, then fill the gaps
proc eco_refill {start} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows {}
  foreach inst [eco_new_insts $start] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  set masters {}
  foreach entry [dict get $start fill] {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    dict set masters $master_name [$master getWidth]
    set x_end [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$left < $x_end && $right > $x} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend ::eco_fill_removed $name
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  set by_width {}
  dict for {name width} $masters {
    lappend by_width [list $name $width]
  }
  filler_placement [lmap entry [lsort -integer -decreasing -index 1 $by_width] {lindex $entry 0}]
  global_connect
  puts "ECO: $restored fill cells put back, $dropped removed under new cells, gaps filled"
}

# Write the start cells that the ECO removes, and the cells that it adds to the clock tree, as frozen exceptions
proc eco_write_exceptions {start clock_cells path} {
  set names [lmap name [dict get [eco_start_changes $start] removed] {string map {\\ ""} $name}]
  foreach inst $clock_cells {
    lappend names [string map {\\ ""} [$inst getName]]
  }
  set channel [open $path w]
  puts $channel "# Start cells that the release 1.1 ECO removes, and the cells that it adds to the clock tree"
  puts $channel "# Written by flow/lib/eco.tcl from the ECO'd top; the sign-off run compares it with the one built."
  puts $channel "\[frozen\]"
  puts $channel "except = \["
  foreach name [lsort $names] {
    puts $channel "  \"$name\","
  }
  puts $channel "\]"
  close $channel
  puts "ECO: [llength $names] frozen exceptions written to $path"
}

# Report what the stage changed
proc eco_report_changes {start before after report seconds} {
  set block [ord::get_db_block]
  set cells [dict get $start cells]
  set fill_names {}
  foreach entry [dict get $start fill] {
    dict set fill_names [lindex $entry 0] 1
  }
  set added {}
  set fill_added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] || [dict exists $fill_names $name]} {
      continue
    }
    if {[[$inst getMaster] isFiller]} {
      incr fill_added
    } else {
      dict incr added [[$inst getMaster] getName]
    }
  }
  set channel [open [file join [file dirname $report] .. eco_cells.txt] w]
  foreach inst [eco_new_insts $start] {
    puts $channel [string map {\\ ""} [$inst getName]]
  }
  close $channel
  set changes [eco_start_changes $start]
  set removed [dict get $changes removed]
  set resized [dict get $changes resized]
  set moved [dict get $changes moved]
  set new_nets 0
  foreach net [$block getNets] {
    if {![dict exists [dict get $start nets] [$net getName]]} {
      incr new_nets
    }
  }
  set lines {}
  lappend lines "ECO changes ([$block getName])"
  lappend lines [format "  cells added     %d" [tcl::mathop::+ 0 {*}[dict values $added]]]
  dict for {master_name count} $added {
    lappend lines [format "    %-28s %d" $master_name $count]
  }
  lappend lines [format "  cells removed   %d" [llength $removed]]
  foreach name $removed {
    lappend lines "    $name"
  }
  lappend lines [format "  cells resized   %d" [llength $resized]]
  lappend lines [format "  cells moved     %d" [llength $moved]]
  lappend lines [format "  fill removed    %d, added %d" [llength $::eco_fill_removed] $fill_added]
  lappend lines [format "  nets rerouted   %d start nets, %d new nets" [dict size $::eco_touched] $new_nets]
  foreach corner [dict keys $before] {
    foreach check {setup hold} {
      lappend lines [format "  %-5s %s  before %.1f ps, after %.1f ps" $check $corner \
        [dict get $before $corner $check] [dict get $after $corner $check]]
    }
  }
  lappend lines [format "  stage time      %d s" $seconds]
  set channel [open $report w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
