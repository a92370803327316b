# Supply bump points

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set pitch $::env(BUMP_PITCH)
set layer_name $::env(BUMP_LAYER)

# Read the views and the routed top
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the straps of each supply on a layer
proc straps {net_name {layer ""}} {
  global block layer_name
  if {$layer eq ""} {
    set layer $layer_name
  }
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# Put each rail's bumps on a square grid of the bump pitch, the VSS grid half a pitch off the VDD grid in x and y
# A bump feeds every strap of its rail under its pad, each with five points spread over the pad.
set step [expr {round($pitch * $dbu)}]
set half [expr {$step / 2}]
set pad [expr {round($::env(BUMP_PAD) * $dbu)}]

# Centre the columns of both rails on the die, with VSS on the outer ones
# The east memory column sets the worst drop, so both rails need a column close to it. Centred, VDD lies 12 um west of it and VSS 4 um east.
set width [expr {[$die xMax] - [$die xMin]}]
set span [expr {(($width - $pad) / $half) * $half}]
set first [expr {[$die xMin] + ($width - $span) / 2}]
set columns [dict create VSS $first VDD [expr {$first + $half}]]
set rows [dict create VDD [expr {[$die yMin] + $half}] VSS [expr {[$die yMin] + $step}]]

# With BUMP_FEED_LAYER set, a bump stands only where its pad covers a strap of its rail on that layer,
# so that no bump stands over a keep-out that the grid leaves out.
set feed_layer [expr {[info exists ::env(BUMP_FEED_LAYER)] ? $::env(BUMP_FEED_LAYER) : ""}]
proc covers_strap {boxes column row} {
  global pad
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $column + $pad / 2 && $x1 > $column - $pad / 2 && $y0 < $row + $pad / 2 && $y1 > $row - $pad / 2} {
      return 1
    }
  }
  return 0
}

set lines {}
foreach net {VDD VSS} {
  set boxes [straps $net]
  if {![llength $boxes]} {
    error "$net has no straps on $layer_name"
  }
  if {$feed_layer ne ""} {
    set feed_boxes [straps $net $feed_layer]
    if {![llength $feed_boxes]} {
      error "$net has no straps on $feed_layer"
    }
  }
  set points {}
  set bumps 0
  for {set column [dict get $columns $net]} {$column + $pad / 2 <= [$die xMax]} {incr column $step} {
    for {set row [dict get $rows $net]} {$row + $pad / 2 <= [$die yMax]} {incr row $step} {
      if {$feed_layer ne "" && ![covers_strap $feed_boxes $column $row]} {
        puts [format "Bumps: no %s bump at %.1f %.1f um, since its pad covers no %s strap" $net \
          [expr {double($column) / $dbu}] [expr {double($row) / $dbu}] $feed_layer]
        continue
      }
      set fed 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $column) > $pad / 2} {
          continue
        }
        for {set part 0} {$part <= 4} {incr part} {
          set y [expr {$row - $pad / 2 + $part * $pad / 4}]
          if {$y > $y0 && $y < $y1} {
            lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {double($centre) / $dbu}] [expr {double($y) / $dbu}]]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "the $net bump at [expr {double($column) / $dbu}] [expr {double($row) / $dbu}] um has no strap under its pad"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: $bumps on $net, [llength $points] points"
}

# Write the TOML lines
set channel [open $::env(BUMP_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "Wrote $::env(BUMP_OUT)"
