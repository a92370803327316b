# Failing endpoints by path group

# Stop with a FAIL line and a non-zero exit
proc fail {message} {
  puts "PATH GROUPS FAIL: $message"
  exit 1
}

# Read the settings
foreach name {PATH_GROUPS_LEVEL PATH_GROUPS_CHECK PATH_GROUPS_ODB PATH_GROUPS_SPEF PATH_GROUPS_SDC PATH_GROUPS_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(PATH_GROUPS_LEVEL)
set check $::env(PATH_GROUPS_CHECK)
set thresholds [expr {[info exists ::env(PATH_GROUPS_THRESHOLDS)] ? $::env(PATH_GROUPS_THRESHOLDS) : {0 50}}]

# Judge setup at SS and hold at FF
set sessions {setup {SS max ss} hold {FF min ff}}
if {![dict exists $sessions $check]} {
  fail "check $check is neither setup nor hold"
}
lassign [dict get $sessions $check] corner path_delay bank_corner
if {$level ni {kva_bank kva_top kva_top_eco kva_top_tall kva_top_wide}} {
  fail "level $level is none of kva_bank, kva_top, kva_top_eco, kva_top_tall and kva_top_wide"
}
set on_bank [expr {$level eq "kva_bank"}]
set bank_cell [expr {$level eq "kva_top_wide" ? "kva_bank_wide" : "kva_bank"}]
foreach threshold $thresholds {
  if {![string is double -strict $threshold]} {
    fail "threshold $threshold is not a number of ps"
  }
}
set thresholds [lsort -real -unique $thresholds]
if {![llength $thresholds]} {
  fail "no threshold given"
}

# Collect the Liberty files of the corner
set kit_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries [file join $kit_dir asap7sc7p5t_[format $family $vt $corner]]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries [file join $kit_dir $memory.lib]
}
set bank_library ""
if {!$on_bank} {
  if {![info exists ::env(PATH_GROUPS_BANK_VIEWS)] || $::env(PATH_GROUPS_BANK_VIEWS) eq ""} {
    fail "PATH_GROUPS_BANK_VIEWS is not set, and the top needs the bank's Liberty view"
  }
  set bank_library [file join $::env(PATH_GROUPS_BANK_VIEWS) ${bank_cell}_$bank_corner.lib]
  lappend libraries $bank_library
}

# Check every input before the long reads
set inputs [list layout $::env(PATH_GROUPS_ODB) parasitics $::env(PATH_GROUPS_SPEF) constraints $::env(PATH_GROUPS_SDC)]
foreach library $libraries {
  lappend inputs Liberty $library
}
foreach {label path} $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$label $path can't be read"
  }
}
puts "Path groups: $level, $check at $corner, func mode"

# Read the cells, the layout and its wires
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_db $::env(PATH_GROUPS_ODB)
if {[llength [get_cells -quiet *]] == 0} {
  fail "layout $::env(PATH_GROUPS_ODB) holds no instance"
}
if {!$on_bank} {
  set banks [get_cells -quiet u_bank*]
  if {[llength $banks] != 4} {
    fail "the top holds [llength $banks] bank instances, not 4"
  }
  foreach bank $banks {
    set view [get_lib_cells -quiet -of_objects $bank]
    if {![llength $view] || [get_name $view] ne $bank_cell} {
      fail "[get_full_name $bank] is not linked to the bank's Liberty view"
    }
  }
}
set spef_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PATH_GROUPS_SPEF)] 1]
if {$spef_divider ni {/ . : |}} {
  fail "parasitics $::env(PATH_GROUPS_SPEF) name no hierarchy divider"
}
sta::set_path_divider $spef_divider
read_spef $::env(PATH_GROUPS_SPEF)
sta::set_path_divider /
puts "Read [llength $libraries] Liberty files, the layout and its parasitics"

# Read the constraints with the clock trees built
# The port budgets measure the mean clock arrival, so the wires are read first.
set ::clock_tree_built 1
read_sdc $::env(PATH_GROUPS_SDC)
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "constraints $::env(PATH_GROUPS_SDC) define no clock"
}
foreach clock $clocks {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again, because the arrival measured in the constraints keeps
# each net's reduced model, which a later load or driver would not reach
sta::set_path_divider $spef_divider
read_spef $::env(PATH_GROUPS_SPEF)
sta::set_path_divider /

# Count drivers without parasitics
tee -variable annotation_log -quiet "report_parasitic_annotation"
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
  fail "parasitic annotation report not understood: [string range $annotation_log 0 200]"
}
puts "Parasitics: $unannotated unannotated drivers, $partial partly annotated"

# Sort a path end into its group by its start and end
# The first rule that matches wins, so an interface port outranks the bank edge.
proc path_group {start_name start_port end_name end_port start_clock end_clock} {
  global on_bank
  set names [list $start_name $end_name]
  set ports {}
  if {$start_port} {
    lappend ports $start_name
  }
  if {$end_port} {
    lappend ports $end_name
  }
  if {[llength [lsearch -all -regexp $names {^u_reg_core[./](ingress_stalls|stall_seen)}]]} {
    return "ECO counter"
  }
  if {[llength [lsearch -all -regexp $ports {^pair[01]_}]]} {
    return ingress
  }
  if {[llength [lsearch -all -regexp $ports {^(spill|emit)_}]]} {
    return egress
  }
  if {!$on_bank && ([llength [lsearch -all -regexp $ports {^reg_}]] || "reg_clk" in [list $start_clock $end_clock])} {
    return "register port"
  }
  if {$on_bank} {
    return [expr {[llength $ports] ? "bank boundary" : "bank internal"}]
  }
  if {[llength [lsearch -all -regexp $names {^u_bank\d+/}]]} {
    return "bank boundary"
  }
  if {![llength $ports]} {
    return "top internal"
  }
  return other
}

# Time every endpoint and keep the worst path end of each
# A later report_checks frees these path ends, so only their pins are kept past the tables.
puts "Timing every $check endpoint"
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000000 -endpoint_path_count 1]
if {![llength $path_ends]} {
  fail "no $check path was timed"
}
set worst_ends {}
set unbounded 0
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unbounded
    continue
  }
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  if {[dict exists $worst_ends $name] && [lindex [dict get $worst_ends $name] 0] <= $slack} {
    continue
  }
  dict set worst_ends $name [list $slack $path_end]
}
if {![dict size $worst_ends]} {
  fail "none of the [llength $path_ends] $check path ends has a finite slack"
}

# Classify each endpoint by its worst path
set group_names {"bank internal" "bank boundary" "top internal" ingress egress "register port" "ECO counter" other}
set members [dict create]
foreach group $group_names {
  dict set members $group {}
}
dict for {name entry} $worst_ends {
  lassign $entry slack path_end
  set start_pin [get_property $path_end startpoint]
  set start_name [get_full_name $start_pin]
  set start_clock [get_property $path_end startpoint_clock]
  set start_clock [expr {$start_clock in {NULL {}} ? "" : [get_name $start_clock]}]
  set end_clock [get_property $path_end endpoint_clock]
  set end_clock [expr {$end_clock in {NULL {}} ? "" : [get_name $end_clock]}]
  set end_pin [get_property $path_end endpoint]
  set group [path_group $start_name [$start_pin is_top_level_port] $name [$end_pin is_top_level_port] $start_clock $end_clock]
  dict lappend members $group [list $slack $start_name $name $start_pin $end_pin]
}
set worst_slack [tcl::mathfunc::min {*}[lmap entry [dict values $worst_ends] { lindex $entry 0 }]]
puts [format "Timed %d %s endpoints from %d path ends, worst slack %.1f ps" \
  [dict size $worst_ends] $check [llength $path_ends] $worst_slack]

# Write the tables
set report [open $::env(PATH_GROUPS_REPORT) w]
puts $report "Path groups of $level, $check at $corner, func mode"
puts $report ""
puts $report "Layout       $::env(PATH_GROUPS_ODB)"
puts $report "Parasitics   $::env(PATH_GROUPS_SPEF) ($unannotated unannotated drivers, $partial partly annotated)"
puts $report "Constraints  $::env(PATH_GROUPS_SDC)"
if {!$on_bank} {
  puts $report "Bank view    $bank_library"
}
puts $report [format "Endpoints    %d timed from %d path ends, worst slack %.1f ps" \
  [dict size $worst_ends] [llength $path_ends] $worst_slack]
if {$unbounded} {
  puts $report "             $unbounded path ends without a finite slack are left out"
}
puts $report ""
puts $report "Each endpoint counts once, in the group of its own worst path."
puts $report "A path that fits several groups goes to the first of ECO counter, ingress, egress, register port and bank boundary."
puts $report "TNS adds up the slack below the threshold of each endpoint under it."
foreach threshold $thresholds {
  puts $report ""
  puts $report [format "Endpoints under %+.0f ps" $threshold]
  puts $report [format "%-15s %9s %8s %11s %11s" group endpoints failing "worst (ps)" "TNS (ps)"]
  set total_failing 0
  set total_shortfall 0.0
  foreach group $group_names {
    set entries [dict get $members $group]
    set failing 0
    set shortfall 0.0
    foreach entry $entries {
      set slack [lindex $entry 0]
      if {$slack < $threshold} {
        incr failing
        set shortfall [expr {$shortfall + $slack - $threshold}]
      }
    }
    set worst [expr {[llength $entries] ? [format %.1f [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]] : "-"}]
    puts $report [format "%-15s %9d %8d %11s %11.1f" $group [llength $entries] $failing $worst $shortfall]
    incr total_failing $failing
    set total_shortfall [expr {$total_shortfall + $shortfall}]
    if {[llength $entries]} {
      puts [format "Under %+.0f ps: %-13s %5d of %5d endpoints, worst %s ps" $threshold $group $failing [llength $entries] $worst]
    }
  }
  puts $report [format "%-15s %9d %8d %11.1f %11.1f" total [dict size $worst_ends] $total_failing $worst_slack $total_shortfall]
}

# Report the worst path of each group in full
puts $report ""
puts $report "Worst path of each group"
foreach group $group_names {
  set entries [lsort -real -index 0 [dict get $members $group]]
  if {[llength $entries]} {
    set entry [lindex $entries 0]
    lassign $entry slack start_name end_name start_pin end_pin
    puts $report ""
    puts $report [format "== %s: %.1f ps, %s -> %s" $group $slack $start_name $end_name]
    set from [expr {[$start_pin is_top_level_port] ? [get_ports $start_name] : [get_cells -of_objects $start_pin]}]
    set to [expr {[$end_pin is_top_level_port] ? [get_ports $end_name] : $end_pin}]
    tee -variable path_text -quiet [list report_checks -path_delay $path_delay -from $from -to $to -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path_text -> reported]} {
      fail "the worst $group path, $start_name -> $end_name, has no slack in its report"
    }
    if {abs($reported - $slack) > 0.1} {
      fail [format "the worst %s path report gives %.1f ps, the endpoint %.1f ps" $group $reported $slack]
    }
    puts $report [string trimright $path_text]
  }
}

# List the endpoints under the highest threshold
set threshold [lindex $thresholds end]
puts $report ""
puts $report [format "Endpoints under %+.0f ps by group" $threshold]
foreach group $group_names {
  set listed [lmap entry [lsort -real -index 0 [dict get $members $group]] {
    if {[lindex $entry 0] >= $threshold} break
    set entry
  }]
  if {![llength $listed]} {
    continue
  }
  puts $report ""
  puts $report "$group, [llength $listed] endpoints"
  puts $report [format "%10s  %s" "slack (ps)" "endpoint <- startpoint"]
  foreach entry $listed {
    lassign $entry slack start_name end_name
    puts $report [format "%10.1f  %s <- %s" $slack $end_name $start_name]
  }
}
close $report
puts "PATH GROUPS DONE: $level $check, [dict size $worst_ends] endpoints, worst [format %.1f $worst_slack] ps, report $::env(PATH_GROUPS_REPORT)"
