# Vt and cell-use report

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh scripts/cell_report.tcl LEVEL NETLIST.v|LAYOUT.def APPROVED.txt SIGNOFF.toml SLVT_LIMIT_PCT REPORT.rpt"
    exit 2
}
lassign $argv level netlist_file approved_file config_file slvt_limit report_file
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "cell_report: MISS: $text"
}

# Read the approved cells
set approved {}
set channel [open $approved_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set approved $line 1
    }
}
close $channel
if {[dict size $approved] == 0} {
    puts "cell_report: FAIL, $approved_file lists no cells"
    exit 1
}

# Read the macros declared for sign-off
set macros {}
set channel [open $config_file]
set in_macro 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
        set in_macro [expr {$table eq "macro"}]
    } elseif {$in_macro && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
        dict set macros $name 1
    }
}
close $channel

# Count instances by master
set channel [open $netlist_file]
set text [read $channel]
close $channel
set counts {}
if {[file extension $netlist_file] eq ".def"} {

    # Read the components of a layout, fill and tap cells included
    set declared -1
    set found 0
    set section 0
    foreach line [split $text \n] {
        if {!$section} {
            if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
                set section 1
            }
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict incr counts $master
            incr found
        } elseif {![regexp {^\s*\+} $line] && [string trim $line] ne ""} {
            miss "unparsed component line '[string range $line 0 80]'"
        }
    }
    if {$declared < 0} {
        puts "cell_report: FAIL, no COMPONENTS section in $netlist_file"
        exit 1
    }
    if {$found != $declared} {
        miss "$netlist_file declares $declared components and lists $found"
    }
} else {

    # Split a Verilog netlist into statements
    set modules 0
    set unparsed 0
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {$statement eq "" || $statement eq "endmodule"} {
            continue
        }
        if {[regexp {^endmodule\s+(.*)$} $statement -> rest]} {
            set statement $rest
        }
        set keyword [lindex [split $statement " \t\n("] 0]
        if {$keyword eq "module"} {
            incr modules
            continue
        }
        if {[lsearch -exact {input output inout wire assign} $keyword] >= 0} {
            continue
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$} $statement -> master name]} {
            incr unparsed
            if {$unparsed <= 3} {
                miss "unparsed statement '[string range $statement 0 80]'"
            }
            continue
        }
        dict incr counts $master
    }
    if {$unparsed > 3} {
        miss "[expr {$unparsed - 3}] further statements unparsed"
    }
    if {$modules != 1} {
        miss "$netlist_file holds $modules modules, expected one flat module"
    }
}

# Sort by Vt and check each master
set vt_names {R RVT L LVT SL SLVT}
set by_vt [dict create R 0 L 0 SL 0]
set logic_by_vt [dict create R 0 L 0 SL 0]
set cells {}
set macro_count 0
set macro_lines {}
dict for {master count} $counts {
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
        dict incr by_vt $vt $count
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            dict incr logic_by_vt $vt $count
        }
        dict set cells $cell $vt $count
        if {![dict exists $approved $master]} {
            miss "$count instances of $master, which is not on the approved list"
        }
    } elseif {[dict exists $macros $master]} {
        incr macro_count $count
        lappend macro_lines [format "%-24s %6d" $master $count]
    } else {
        miss "$count instances of $master, which is neither an approved cell nor a macro of $config_file"
    }
}
set with_vt [expr {[dict get $by_vt R] + [dict get $by_vt L] + [dict get $by_vt SL]}]
set logic_total [expr {[dict get $logic_by_vt R] + [dict get $logic_by_vt L] + [dict get $logic_by_vt SL]}]
if {$with_vt == 0} {
    puts "cell_report: FAIL, no standard cell found in $netlist_file"
    exit 1
}
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $with_vt}]
set logic_share [expr {$logic_total ? 100.0 * [dict get $logic_by_vt SL] / $logic_total : 0.0}]
if {$slvt_share > $slvt_limit} {
    miss [format "SLVT is %.2f%% of the instances, over %s%%" $slvt_share $slvt_limit]
}

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Vt and cell use of $level"
puts $channel "Read from: $netlist_file"
puts $channel ""
puts $channel "Every instance whose cell has a Vt is counted, tap, filler and decap cells included."
puts $channel "Macros have no Vt and are listed apart."
puts $channel ""
puts $channel [format "%-6s %10s %8s" Vt Instances Share]
foreach vt {R L SL} {
    puts $channel [format "%-6s %10d %7.2f%%" [dict get $vt_names $vt] [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $with_vt}]]
}
puts $channel [format "%-6s %10d" Total $with_vt]
puts $channel ""
puts $channel [format "SLVT share: %.2f%% of %d instances (limit %s%%)" $slvt_share $with_vt $slvt_limit]
puts $channel [format "SLVT share without tap, filler and decap cells: %.2f%% of %d instances" $logic_share $logic_total]
puts $channel ""
puts $channel [format "%-24s %6s" Macro Count]
foreach line [lsort $macro_lines] {
    puts $channel $line
}
puts $channel [format "%-24s %6d" Total $macro_count]
puts $channel ""
puts $channel [format "%-24s %8s %8s %8s %8s" Cell RVT LVT SLVT Total]
foreach cell [lsort [dict keys $cells]] {
    set row {}
    set sum 0
    foreach vt {R L SL} {
        set count [expr {[dict exists $cells $cell $vt] ? [dict get $cells $cell $vt] : 0}]
        lappend row $count
        incr sum $count
    }
    puts $channel [format "%-24s %8d %8d %8d %8d" $cell {*}$row $sum]
}
puts $channel ""
if {[llength $misses]} {
    puts $channel "Misses:"
    foreach text $misses {
        puts $channel "  $text"
    }
    puts $channel "CELL REPORT FAIL"
} else {
    puts $channel "Every instance is an approved cell or a declared macro."
    puts $channel "CELL REPORT PASS"
}
close $channel

# Verdict
puts [format "cell_report: %s: %d instances with a Vt, RVT %d, LVT %d, SLVT %d (%.2f%%, %.2f%% without physical cells), %d macros" \
    $level $with_vt [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL] $slvt_share $logic_share $macro_count]
puts "cell_report: wrote $report_file"
if {[llength $misses]} {
    puts "cell_report: FAIL, [llength $misses] misses"
    exit 1
}
puts "cell_report: PASS"
