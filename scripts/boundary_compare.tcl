# Bank boundary: model against flat

proc fail {message} {
  puts "BOUNDARY FAIL: $message"
  exit 1
}

if {$argc != 3} {
  fail "usage: tclsh boundary_compare.tcl BUILD_DIR BANK_LIB BANK_LATENCY (file names with CORNER for the corner)"
}
lassign $argv build_dir liberty_pattern latency_pattern
set bank_module kva_bank
if {[info exists ::env(BOUNDARY_BANK_MODULE)]} {
  set bank_module $::env(BOUNDARY_BANK_MODULE)
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set directions {{register to bank} {port to bank} {bank to bank} {bank to register} {bank to port}}
set sessions {model ss setup model ff hold flat ss setup flat ff hold}
set mark_ps 5.0

proc read_lines {path label} {
  if {![file readable $path]} {
    fail "$label $path can't be read"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc is_slack {text} {
  return [expr {$text eq "none" || [string is double -strict $text]}]
}

# Read one session's table, refusing any line out of form
proc read_table {path view corner check} {
  set fields {session 5 reference 4 direction 6 group 6 clock_pin 9 end 2}
  set table {}
  set lines [read_lines $path "table"]
  set number 0
  foreach line $lines {
    incr number
    set words [split $line \t]
    set kind [lindex $words 0]
    if {![dict exists $fields $kind] || [llength $words] != [dict get $fields $kind]} {
      fail "line $number of $path can't be parsed: $line"
    }
    set good 1
    switch $kind {
      session {
        set good [expr {$number == 1 && [lrange $words 1 3] eq [list $view $corner $check]}]
        dict set table constraints [lindex $words 4]
      }
      reference {
        dict set table reference [lindex $words 1] [lrange $words 2 3]
        set good [string is double -strict [lindex $words 3]]
      }
      direction {
        lassign $words - bank direction slack start end
        dict set table direction $bank $direction [list $slack $start $end]
        set good [is_slack $slack]
      }
      group {
        lassign $words - bank bus side pins slack
        dict set table group $bus $bank $slack
        dict set table side $bus $side
        set counted [expr {[dict exists $table pins $bus] ? [dict get $table pins $bus] : 0}]
        dict set table pins $bus [expr {$counted + $pins}]
        set good [expr {[is_slack $slack] && [string is integer -strict $pins] && $side in {input output}}]
      }
      clock_pin {
        lassign $words - bank arrival slew count low mean high memory
        dict set table clock $bank [list $arrival $slew $count $low $mean $high $memory]
        foreach value [list $arrival $slew] {
          set good [expr {$good && [string is double -strict $value]}]
        }
        foreach value [list $count $low $mean $high $memory] {
          set good [expr {$good && ($view eq "model" ? $value eq "-" : [string is double -strict $value])}]
        }
      }
      end {
        set good [expr {[lindex $words 1] == [llength $lines] && $number == [llength $lines]}]
      }
    }
    if {!$good} {
      fail "line $number of $path can't be parsed: $line"
    }
  }
  if {[lindex [split [lindex $lines end] \t] 0] ne "end"} {
    fail "$path ends before its end line"
  }
  return $table
}

# Read the four tables and check that they hold the same banks, directions and groups
set tables {}
foreach {view corner check} $sessions {
  set path [file join $build_dir $view-$corner boundary.tsv]
  set table [read_table $path $view $corner $check]
  foreach bank $banks {
    foreach direction $directions {
      if {![dict exists $table direction $bank $direction]} {
        fail "$path has no $direction line for $bank"
      }
    }
    if {![dict exists $table clock $bank]} {
      fail "$path has no clock line for $bank"
    }
  }
  dict set tables $view,$corner $table
  puts "Read $path"
}
set groups [lsort [dict keys [dict get $tables model,ss group]]]
set constraints [dict get $tables model,ss constraints]
foreach key [dict keys $tables] {
  set table [dict get $tables $key]
  if {[dict get $table constraints] ne $constraints} {
    fail "$key was timed with [dict get $table constraints], model,ss with $constraints"
  }
  if {[lsort [dict keys [dict get $table group]]] ne $groups} {
    fail "the pin groups of $key differ from those of model,ss"
  }
  foreach bus $groups {
    if {[lsort [dict keys [dict get $table group $bus]]] ne $banks} {
      fail "pin group $bus of $key does not cover the four banks"
    }
  }
}

# Read the bank's clock insertion from each corner's model and latency file
proc clock_tree_table {library clock_text kind path} {
  set at [string first "timing_type : $kind;" $clock_text]
  if {$at < 0
      || ![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1\s*\("([^"]*)"\)\s*;\s*)?values\s*\("([^"]*)"\)} $clock_text -> template index values]} {
    fail "$path has no rising $kind table on clk"
  }
  if {$index eq ""} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)}]
    if {![regexp $pattern $library -> index]} {
      fail "$path has no template $template"
    }
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    fail "the $kind table of $path can't be parsed"
  }
  return [list $index $values]
}

proc interpolate {table slew path} {
  lassign $table index values
  if {$slew < [lindex $index 0] || $slew > [lindex $index end]} {
    fail "slew $slew ps is outside the clock table of $path"
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

set insertion {}
foreach corner {ss tt ff} {
  set path [string map [list CORNER $corner] $liberty_pattern]
  set text [join [read_lines $path "bank timing model"] \n]
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$path is not in picoseconds"
  }
  set cell_at [string first "cell (\"$bank_module\")" $text]
  set pin_at [expr {$cell_at < 0 ? -1 : [string first {pin("clk")} $text $cell_at]}]
  if {$pin_at < 0} {
    fail "$path has no clock pin clk on a cell $bank_module"
  }
  set next_pin [string first {pin(} $text [expr {$pin_at + 1}]]
  set clock_text [string range $text $pin_at [expr {$next_pin < 0 ? "end" : $next_pin - 1}]]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    dict set insertion $corner $kind [clock_tree_table $text $clock_text $kind $path]
  }
  dict set insertion $corner path $path

  set path [string map [list CORNER $corner] $latency_pattern]
  set lines [read_lines $path "latency file"]
  if {[llength $lines] != 1 || ![regexp {^clk (\d+(\.\d+)?)$} [lindex $lines 0] -> mean]} {
    fail "latency file $path can't be parsed"
  }
  dict set insertion $corner mean $mean
}

# Format a slack, a difference and its mark
proc slack_text {value} {
  return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

proc difference {model flat} {
  global mark_ps
  if {$model eq "none" && $flat eq "none"} {
    return {- ""}
  }
  if {$model eq "none" || $flat eq "none"} {
    return {- !}
  }
  set delta [expr {$flat - $model}]
  return [list [format %+.1f $delta] [expr {abs($delta) > $mark_ps ? "*" : ""}]]
}

set report {}
lappend report "Bank boundary timing: the top on the bank's timing model against the flat netlists" ""
lappend report "Constraints $constraints. Slacks in ps, setup at SS and hold at FF."
lappend report "The difference is flat minus model. * marks a difference over $mark_ps ps,"
lappend report "! a path that only one view has, and none a view without a path." ""

# Direction by bank
lappend report "Worst slack by direction" ""
set row "%-8s %-17s %8s %8s %8s %1s %8s %8s %8s %1s"
lappend report [format $row bank direction "SS model" "SS flat" diff "" "FF model" "FF flat" diff ""]
foreach bank $banks {
  foreach direction $directions {
    set cells {}
    foreach {corner} {ss ff} {
      set model [lindex [dict get $tables model,$corner direction $bank $direction] 0]
      set flat [lindex [dict get $tables flat,$corner direction $bank $direction] 0]
      lappend cells [slack_text $model] [slack_text $flat] {*}[difference $model $flat]
    }
    lappend report [format $row $bank $direction {*}$cells]
  }
}
lappend report ""

# Pin groups, worst over the four banks
proc group_worst {table bus} {
  set slacks [lsearch -all -inline -not -exact [dict values [dict get $table group $bus]] none]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

set pin_total 0
lappend report "Worst slack by pin group over the four banks" ""
set row "%-14s %-6s %5s %8s %8s %8s %1s %8s %8s %8s %1s"
lappend report [format $row group side pins "SS model" "SS flat" diff "" "FF model" "FF flat" diff ""]
foreach bus $groups {
  set cells {}
  foreach corner {ss ff} {
    set model_table [dict get $tables model,$corner]
    set flat_table [dict get $tables flat,$corner]
    set model [group_worst $model_table $bus]
    set flat [group_worst $flat_table $bus]
    lassign [difference $model $flat] delta mark

    # Mark a group where one bank moves by more than the limit, though the worst does not
    foreach bank $banks {
      lassign [difference [dict get $model_table group $bus $bank] [dict get $flat_table group $bus $bank]] - bank_mark
      if {$mark eq "" && $bank_mark ne ""} {
        set mark $bank_mark
      }
    }
    lappend cells [slack_text $model] [slack_text $flat] $delta $mark
  }
  set pins [dict get $tables model,ss pins $bus]
  incr pin_total $pins
  lappend report [format $row $bus [dict get $tables model,ss side $bus] $pins {*}$cells]
}
lappend report "" "The groups hold $pin_total bank pins. The four clk pins are left out." ""

# Clock insertion by corner
lappend report "Bank clock insertion" ""
set first_slew [lindex [dict get $insertion ss min_clock_tree_path] 0 0]
lappend report "The model columns are the Liberty's rising min and max clock tree path, first at the"
lappend report "table's first slew ($first_slew ps, the ideal clock port that the latency file was measured at)"
lappend report "and then at the mean slew that the top gives the banks' clk pins. The flat columns are the"
lappend report "banks' register clock arrival less the arrival at the clk pin's driver, the extremes and"
lappend report "the mean over the four banks, and the latest memory clock pin." ""
set row "%-6s %6s %6s %6s | %6s %6s %6s | %6s %6s %6s %6s"
lappend report [format $row "" "model" "" "latency" "pin" "model" "" "flat" "" "" ""]
lappend report [format $row corner min max mean slew min max min mean max memory]
foreach corner {ss tt ff} {
  set path [dict get $insertion $corner path]
  set minimum [dict get $insertion $corner min_clock_tree_path]
  set maximum [dict get $insertion $corner max_clock_tree_path]
  set cells [list [format %.1f [lindex $minimum 1 0]] [format %.1f [lindex $maximum 1 0]] [dict get $insertion $corner mean]]
  if {[dict exists $tables model,$corner]} {
    set slews {}
    foreach bank $banks {
      lappend slews [lindex [dict get $tables model,$corner clock $bank] 1]
    }
    set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
    lappend cells [format %.1f $slew] [format %.1f [interpolate $minimum $slew $path]] \
      [format %.1f [interpolate $maximum $slew $path]]
    set lows {}
    set means {}
    set highs {}
    set memories {}
    foreach bank $banks {
      lassign [dict get $tables flat,$corner clock $bank] arrival - - low mean high memory
      lappend lows [expr {$low - $arrival}]
      lappend means [expr {$mean - $arrival}]
      lappend highs [expr {$high - $arrival}]
      lappend memories [expr {$memory - $arrival}]
    }
    lappend cells [format %.1f [tcl::mathfunc::min {*}$lows]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]] \
      [format %.1f [tcl::mathfunc::max {*}$highs]] [format %.1f [tcl::mathfunc::max {*}$memories]]
  } else {
    lappend cells - - - - - - -
  }
  lappend report [format $row [string toupper $corner] {*}$cells]
}
lappend report "" "The TT corner has no session, so it has only the model's and the latency file's figures." ""

# Clock arrival at each bank pin
lappend report "Clock arrival at the banks' clk pins, midway between early and late (ps)" ""
lappend report "Flat, a hierarchical pin has no timing node of its own, so its arrival is that of the"
lappend report "driver of its net, without the wire to the pin." ""
set row "%-8s %8s %8s %8s %8s"
lappend report [format $row bank "SS model" "SS flat" "FF model" "FF flat"]
foreach bank $banks {
  set cells {}
  foreach corner {ss ff} {
    foreach view {model flat} {
      lappend cells [lindex [dict get $tables $view,$corner clock $bank] 0]
    }
  }
  lappend report [format $row $bank {*}$cells]
}
lappend report ""

# Register that each view's port budgets count from
lappend report "Port budgets count from" ""
foreach {view corner check} $sessions {
  dict for {clock reference} [dict get $tables $view,$corner reference] {
    lassign $reference pin arrival
    lappend report [format "%-5s %-2s %-8s %s (%s ps)" $view [string toupper $corner] $clock $pin $arrival]
  }
}

# Write the report
set output [file join $build_dir boundary_timing.rpt]
set report [join [lmap line $report { string trimright $line }] \n]
set channel [open $output w]
puts $channel $report
close $channel
puts $report
puts "Wrote $output"
