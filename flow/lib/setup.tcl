# Flow setup

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set design $::env(DESIGN)
# The level names the flow files; a derivative level lays out the same module with files of its own.
set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $design}]
set build_dir [file normalize $::env(PNR_BUILD_DIR)]
set report_dir [file join $build_dir reports]
file mkdir $build_dir $report_dir

# Stop on any check that fails
proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  error $message
}

# Read technology and cell views
proc read_physical_views {} {
  global platform_dir macro_lefs
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read Liberty for each corner
proc read_timing_views {corners} {
  global platform_dir macro_libs
  set corner_code {ss SS tt TT ff FF}
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get $corner_code $corner]
    foreach vt {RVT LVT SLVT} {
      foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib} {
        set name asap7sc7p5t_[format $family $vt $code]
        read_liberty -corner $corner [file join $platform_dir lib NLDM $name]
      }
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Bar every cell off the approved list
proc apply_cell_list {} {
  global project_dir
  set list_file [file join $project_dir lists approved_cells.txt]
  if {![file exists $list_file]} {
    flow_fail "approved cell list $list_file is missing"
  }
  set channel [open $list_file]
  set approved {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set approved $line 1
    }
  }
  close $channel
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[string match *_ASAP7_75t_* $name] && ![dict exists $approved $name]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  puts "Cell list: [dict size $approved] approved, [llength $barred] library cells barred"
  return $approved
}

# Read constraints and refuse any that match nothing
proc read_constraints {sdc_file} {
  if {![file exists $sdc_file]} {
    flow_fail "constraints $sdc_file are missing"
  }
  tee -variable sdc_log "read_sdc $sdc_file"
  set misses [regexp -all -line -inline {^.*(not found|does nothing|matches nothing|no objects).*$} $sdc_log]
  if {[llength $misses]} {
    flow_fail "$sdc_file has [llength $misses] warnings of constraints that match nothing, first: [lindex $misses 0]"
  }
}

# Set wire RC and the router's own settings
# The 5% derate and the uncertainty come with each mode's constraints.
# The kit gives M8 and M9 no resistance, so they get the extraction rules' values.
# Clock wires are priced on M5, whose resistance is about a third of the platform's clock estimate.
# The router's settings come last, since a later wire RC would replace their estimates.
proc set_analysis_conditions {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
}

# Options of hold repair that the router settings may add
set hold_repair_options {}

# Load a netlist or a saved stage
proc load_design {corners {stage ""}} {
  global design build_dir
  read_physical_views
  read_timing_views $corners
  if {$stage eq ""} {
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db [file join $build_dir $stage.odb]
  }
}

# Save a stage database, DEF and netlist
proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  write_verilog [file join $build_dir $stage.v]
  puts "Saved stage $stage"
}
