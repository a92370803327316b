# Static drop of a placed top before routing
# Sign-off reads the drop from its extracted power, so it needs routed nets. This estimate reads the
# placed layout's grid with the top's bump points as sources, at TT. The banks and memories draw what
# sign-off counts for them (each bank the power of its own sign-off run, each memory 1.5 mW), put into
# run-time copies of their timing models as leakage; the standard cells switch at the default activity.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

set bank_mw $::env(DROP_BANK_MW)
set memory_mw $::env(DROP_MEMORY_MW)
set bumps_file $::env(DROP_BUMPS)
set stage $::env(DROP_STAGE)
set drop_dir [file join $build_dir drop_$stage]
file mkdir $drop_dir

# Copy a timing model with the macro's power as its cell leakage, in the file's own leakage unit
proc powered_copy {path cell power_mw out_path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?} $text -> unit]} {
    flow_fail "$path gives no leakage power unit"
  }
  set scale [dict get {pW 1e9 nW 1e6 uW 1e3 mW 1} $unit]
  set pattern [format {(cell\s*\(\s*"?%s"?\s*\)\s*\{)} $cell]
  if {![regsub $pattern $text "\\1\n    cell_leakage_power : [expr {$power_mw * $scale}] ;" text]} {
    flow_fail "$path has no cell $cell"
  }
  set channel [open $out_path w]
  puts -nonewline $channel $text
  close $channel
  return $out_path
}

set powered {}
foreach lib [dict get $macro_libs tt] {
  set name [file rootname [file tail $lib]]
  if {[string match kva_bank* $name]} {
    lappend powered [powered_copy $lib kva_bank $bank_mw [file join $drop_dir $name.lib]]
  } else {
    lappend powered [powered_copy $lib $name $memory_mw [file join $drop_dir $name.lib]]
  }
}
dict set macro_libs tt $powered

load_design tt $stage
read_constraints $sdc_func
set_analysis_conditions
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sources: the bump points of the sign-off configuration, one file per rail
set channel [open $bumps_file]
set text [read $channel]
close $channel
set voltages {VDD 0.7 VSS 0.0}
set drops {}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    flow_fail "$bumps_file has no sources for $net"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
  if {![llength $points]} {
    flow_fail "$bumps_file lists no M9 point for $net"
  }
  set source_file [file join $drop_dir $net.vsrc]
  set channel [open $source_file w]
  foreach {- x y} $points {
    puts $channel "$x, $y, 2.0, [dict get $voltages $net]"
  }
  close $channel
  tee -variable drop_log "analyze_power_grid -net $net -corner tt -vsrc $source_file"
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(m?V)} $drop_log -> worst unit] &&
      ![regexp {(?i)worst[^\n]*drop[^\n]*?([0-9.eE+-]+)\s*(m?V)} $drop_log -> worst unit]} {
    flow_fail "no worst drop for $net in the analysis"
  }
  set millivolts [expr {$unit eq "V" ? 1000.0 * $worst : $worst}]
  set percent [expr {100.0 * $millivolts / 700.0}]
  lappend drops $net $millivolts $percent
  puts [format "Drop (%s, %s): %.2f mV, %.3f%% of 0.7 V from %d points" $stage $net $millivolts $percent [expr {[llength $points] / 3}]]
}
report_power -corner tt
set channel [open [file join $drop_dir drop.rpt] w]
foreach {net millivolts percent} $drops {
  puts $channel [format "%s %.2f mV %.3f%%" $net $millivolts $percent]
}
close $channel
puts "DROP DONE: $stage"
