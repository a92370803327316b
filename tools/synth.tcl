# Synthesis of one level

# Read the arguments
if {[llength $argv] != 2} {
    puts stderr "usage: gatesyn tools/synth.tcl LEVEL OUTPUT_DIR"
    exit 1
}
lassign $argv level output_dir
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $env(FLOW_HOME) platforms asap7]
set nldm [file join $platform lib NLDM]
file mkdir $output_dir
puts "synth: $level into $output_dir"

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the module, macros and defines of the level
# The wide-accumulator levels are built from the same sources with one define.
set top $level
set defines {}
set sdc_level $level
switch -- $level {
    kva_bank {
        set macros {fakeram_256x128 fakeram_256x64}
        set boxes {}
    }
    kva_top {
        set macros {fakeregfile_128x64 fakeregfile_64x64}
        set boxes {kva_bank}
    }
    kva_bank_wide {
        set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x256}
        set boxes {}
        set defines {KVA_WIDE_ACCUMULATORS}
        set sdc_level kva_bank
    }
    kva_top_wide {
        set macros {fakeregfile_128x64 fakeregfile_64x64}
        set boxes {kva_bank_wide}
        set defines {KVA_WIDE_ACCUMULATORS}
        set top kva_top
        set sdc_level kva_top
    }
    default {
        puts stderr "synth: unknown level $level"
        exit 1
    }
}

# Read the slow-corner cells of each Vt, then the macros
set vts [setting SYNTH_VTS "LVT RVT"]
set cell_files {}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain -directory $nldm asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            puts stderr "synth: expected one $group $vt slow-corner library, found [llength $found]"
            exit 1
        }
        lappend cell_files [lindex $found 0]
    }
}
foreach path $cell_files {
    read_liberty $path
}
foreach macro $macros {
    read_liberty [file join $nldm $macro.lib]
}

# Read the bank's timing model once it exists
set bank_liberty [setting BANK_LIB ""]
if {[llength $boxes] && $bank_liberty ne ""} {
    read_liberty $bank_liberty
    puts "synth: [lindex $boxes 0] timed by $bank_liberty"
}

# Give the wires of the process
read_lef -tech [file join $platform lef asap7_tech_1x_201209.lef]
foreach suffix {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $platform lef $macro.lef]
}

# Bar every cell off the approved list
set channel [open [file join $root lists approved_cells.txt]]
set approved {}
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        dict set approved $line 1
    }
}
close $channel
if {![dict size $approved]} {
    puts stderr "synth: lists/approved_cells.txt is empty"
    exit 1
}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![dict exists $approved $name] && $name ni $macros && $name ni $boxes} {
        lappend barred $name
    }
}
puts "synth: [dict size $approved] approved cells, [llength $barred] library cells barred"

# Keep flops that the scan swap can replace.
# DFFHQNx* become SDFHx* in layout, so scan flops, flops without a scan twin
# (DFFHQx4, the falling-edge flops) and latches are left out of synthesis.
# DFFASRHQNx1 stays for the asynchronous reset synchronizers.
set_dont_use [concat $barred {DFFHQx4_* DFFLQx4_* DFFLQN*_* SDFH*_* SDFL*_* DHL*_* DLL*_*}]

# Keep registers as written
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources [lsort [glob -directory [file join $root rtl] *.sv]]
set options {}
foreach define $defines {
    lappend options -define $define
}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options $sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff [file join $root constraints $sdc_level.func.sdc]

# Count port delays from the registers' clock edge.
# The constraints name a reference pin once the tree is built, so a zero
# latency here stops the clock tree estimate from eating the port budgets.
set_clock_latency 0 [all_clocks]

# Leave room for layout with 5% more derate than the constraints give.
# The synthesizer spends all spare time on area, so without it the netlist
# reaches placement with no slack to lose.
set_layout_estimate -figures {derate 0.05}

# Keep every clock gate, also one held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
set stages [file join $output_dir stages]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

# Report
report_results
report_results > [file join $output_dir results.rpt]
report_cell_usage -flat > [file join $output_dir cells.rpt]
report_checks -path_count 20 > [file join $output_dir timing.rpt]
report_estimate -path_count 4 > [file join $output_dir estimate.rpt]
report_check_types > [file join $output_dir electrical.rpt]
write_register_record -flat [file join $output_dir registers.tsv]

# Write the netlist and the equivalence reference
write_netlist [file join $output_dir synth.v]
write_reference [file join $output_dir reference.v]

# Count instances by Vt
set area_report [file join $output_dir area.rpt]
report_design_area > $area_report
set channel [open $area_report]
if {![regexp {([0-9.]+)} [read $channel] -> area]} {
    puts stderr "synth: no area in $area_report"
    exit 1
}
close $channel

set channel [open [file join $output_dir synth.v]]
set counts {R 0 L 0 SL 0 macro 0}
foreach {match vt} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(R|L|SL)\s} [read $channel]] {
    dict incr counts $vt
}
close $channel
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts stderr "synth: no standard cell found in the netlist"
    exit 1
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "synth: %s cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%), area %.1f um2, worst setup slack %.1f ps" \
    $level $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share \
    $area [worst_slack -max]]
set slvt_limit [expr {min(32.0, [setting SYNTH_SLVT_LIMIT 32.0])}]
if {$slvt_share > $slvt_limit} {
    puts stderr "synth: SLVT share [format %.1f $slvt_share]% is over the limit of $slvt_limit%"
    file delete [file join $output_dir synth.v]
    exit 1
}
