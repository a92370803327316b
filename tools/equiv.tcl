# Equivalence of a netlist with the RTL

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tools/equiv.tcl LEVEL NETLIST STAGES WORK_DIR"
    exit 5
}
lassign $argv level netlist stages work_dir
set root [file dirname [file dirname [file normalize [info script]]]]
set nldm [file join $env(FLOW_HOME) platforms asap7 lib NLDM]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "equiv: FAIL: $message"
    exit 5
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {items} {
    set words {}
    foreach item $items {
        lappend words '$item'
    }
    return "\[[join $words {, }]\]"
}

# Pick the settings of the level
set defines {}
switch -- $level {
    kva_bank_wide {
        set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x256}
        set boxes {}
        set clocks {clk}
        set defines {KVA_WIDE_ACCUMULATORS}
        set job_mode [join {{mode: replace} {golden_x: free}} \n]
    }
    kva_bank {
        set macros {fakeram_256x128 fakeram_256x64}
        set boxes {}
        set clocks {clk}
        set job_mode [join {{mode: replace} {golden_x: free}} \n]
    }
    kva_top {
        set macros {fakeregfile_128x64 fakeregfile_64x64}
        set boxes {kva_bank}
        set clocks {clk reg_clk}
        set job_mode [join {{mode: replace} {golden_x: free}} \n]
    }
    default {
        fail "unknown level $level"
    }
}

# Check the inputs
foreach path [list $netlist $stages] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
set netlist [file normalize $netlist]
set stages [file normalize $stages]

# Enter the real work folder.
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the inputs go one folder below the physical path.
file mkdir $work_dir
cd $work_dir
set work_dir [pwd]
file delete -force inputs report.json equiv.log
file mkdir inputs
puts "equiv: $level in $work_dir"

# Collect the slow-corner cells of every Vt and the macros
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain -directory $nldm asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt slow-corner library, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro $macros {
    lappend libraries [file join $nldm $macro.lib]
}

# Write the reference without the scan outputs
set reference_command [list gatesyn ref --top $level --remove-port scan_out \
    --findings inputs/findings.txt -o inputs/reference.v]
foreach library $libraries {
    lappend reference_command --lib $library
}
foreach box $boxes {
    lappend reference_command --blackbox $box
}
foreach define $defines {
    lappend reference_command -D $define
}
lappend reference_command {*}[lsort [glob -directory [file join $root rtl] *.sv]]
if {[catch {exec {*}$reference_command > reference.log 2>@1} message]} {
    puts [read_text reference.log]
    fail "the reference was not written: $message"
}
set findings [read_text inputs/findings.txt]
foreach kind {x z undriven init latch full_case parallel_case stop} {
    set count [llength [regexp -all -inline -line "^$kind .*\$" $findings]]
    if {$count} {
        puts "equiv: reference finding $kind: $count"
    }
}
if {![regexp -line {^warning the output scan_out is left out$} $findings]} {
    fail "the reference kept scan_out"
}

# Copy the netlist with scan_out turned into a wire of the top
set text [read_text $netlist]
if {![regexp -indices "(^|\n)module $level \\(\[^;\]*\\);" $text header]} {
    fail "no module $level in $netlist"
}
lassign $header first last
set ports [string range $text $first $last]
set edited [regsub {\n\s*scan_out,} $ports {}]
if {$edited eq $ports} {
    set edited [regsub {,\s*scan_out\)} $ports {)}]
}
if {$edited eq $ports} {
    fail "scan_out is not in the port list of $level"
}
set text [string replace $text $first $last $edited]
set count [regsub {\n output (\[[0-9]+:0\] )?scan_out;} $text "\n wire \\1scan_out;" text]
if {$count != 1} {
    fail "expected one scan_out output declaration, found $count"
}
write_text inputs/netlist.v $text

# Copy the synthesis stages as search hints
file copy $stages inputs/stages

# Write the job
set threads [setting EQUIV_THREADS 4]
set wall [setting EQUIV_WALL 900]
set job [list \
    "input_paths:" \
    "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]" \
    "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]" \
    "verilog_design1_top: '$level'" \
    "verilog_design2_top: '$level'" \
    "liberty_files: [quoted $libraries]" \
    $job_mode \
    "coarse_cells: true" \
    "clock: [quoted $clocks]" \
    "constants: {scan_en: 0}" \
    "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]" \
    "hints: \['inputs/stages'\]" \
    "threads: $threads" \
    "budget_wall_s: $wall" \
    "report_json: 'report.json'" \
    "log_file: 'equiv.log'"]
# Drop the pulse guard with two clocks, which leaves glitches and crossings unchecked
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
write_text job.yaml "[join $job \n]\n"

# Run the check
set start [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set exit_code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        set exit_code [lindex [dict get $options -errorcode] 2]
    } else {
        puts [read_text eqcheck.out]
        fail "the checker did not run: $message"
    }
}
set output [read_text eqcheck.out]
foreach line [split $output \n] {
    if {[regexp {(Verdict|diagnosis|Found difference):.*} $line verdict]} {
        puts "equiv: $verdict"
    }
}
if {[file exists report.json]
    && [regexp {"compare_points_compared":\s*([0-9]+)} [read_text report.json] -> compared]} {
    puts "equiv: $compared compare points compared"
}
puts [format "equiv: %s exit %d after %.1f s" $level $exit_code $seconds]

# Pass only on a proof
if {$exit_code == 0 && [regexp {Verdict: EQUIVALENT \(exit 0\)} $output]} {
    puts "equiv: PASS: $level netlist $netlist is equivalent to the RTL"
    exit 0
}
puts "equiv: FAIL: $level netlist $netlist is not proved equivalent (exit $exit_code)"
if {$exit_code == 0} {
    exit 5
}
exit $exit_code
