# Vt and cell-use report

if {[llength $argv] < 7} {
    puts stderr "usage: tclsh scripts/cell_report.tcl LEVEL LAYOUT.def APPROVED.txt SIGNOFF.toml SLVT_LIMIT_PCT REPORT.rpt LEF..."
    exit 2
}
set lef_files [lassign $argv level layout_file approved_file config_file slvt_limit report_file]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "cell_report: MISS: $text"
}

proc fail {text} {
    puts "cell_report: FAIL, $text"
    exit 1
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
    fail "$approved_file lists no cells"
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

# Read the cell and site sizes from the LEFs
set sizes {}
set site_sizes {}
foreach lef_file $lef_files {
    if {![file readable $lef_file]} {
        fail "cannot read LEF $lef_file"
    }
    set channel [open $lef_file]
    set block ""
    set block_name ""
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> block block_name]} {
            continue
        }
        if {$block_name eq ""} {
            continue
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> end_name] && $end_name eq $block_name} {
            set block_name ""
        } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            if {$block eq "SITE"} {
                dict set site_sizes $block_name [list $width $height]
                continue
            }
            if {[dict exists $sizes $block_name] && [dict get $sizes $block_name] ne [list $width $height]} {
                miss "$block_name has two sizes in the LEFs, [dict get $sizes $block_name] and $width by $height"
            }
            dict set sizes $block_name [list $width $height]
            incr found
        }
    }
    close $channel
    if {$found == 0} {
        fail "$lef_file gives no MACRO with a SIZE"
    }
    puts "cell_report: $found sized masters in [file tail $lef_file]"
}

# Read units, die, rows and components from the layout
# The component section is the last one needed, so the nets and wiring are never read.
if {[file extension $layout_file] ne ".def"} {
    fail "$layout_file is not a DEF, and only a layout gives fill cells and the die area"
}
set channel [open $layout_file]
set units 0
set die_points {}
set row_area 0.0
set declared -1
set found 0
set section 0
set instances {}
while {[gets $channel line] >= 0} {
    if {$section} {
        if {[regexp {^END COMPONENTS} $line]} {
            set section 2
            break
        } elseif {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            lappend instances $name $master
            incr found
        } elseif {![regexp {^\s*\+} $line] && [string trim $line] ne ""} {
            miss "unparsed component line '[string range $line 0 80]'"
        }
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
        continue
    } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
        set die_points [regexp -all -inline {\-?\d+} $points]
    } elseif {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)} $line -> site columns rows]} {
        if {![dict exists $site_sizes $site]} {
            fail "row site $site has no SIZE in the LEFs given"
        }
        lassign [dict get $site_sizes $site] width height
        set row_area [expr {$row_area + $columns * $rows * $width * $height}]
    } elseif {[regexp {^ROW } $line]} {
        fail "unparsed row '[string range $line 0 80]'"
    } elseif {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
        set section 1
    }
}
close $channel
if {$units == 0} {
    fail "no UNITS DISTANCE MICRONS in $layout_file"
}
if {[llength $die_points] < 4 || [llength $die_points] % 2} {
    fail "no DIEAREA in $layout_file"
}
if {$declared < 0 || $section != 2} {
    fail "no complete COMPONENTS section in $layout_file"
}
if {$found != $declared} {
    miss "$layout_file declares $declared components and lists $found"
}
puts "cell_report: $found components in [file tail $layout_file]"

# Compute the die area from its rectangle or polygon
if {[llength $die_points] == 4} {
    lassign $die_points x0 y0 x1 y1
    set die_points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set twice_area 0
foreach {x y} $die_points {x_next y_next} [concat [lrange $die_points 2 end] [lrange $die_points 0 1]] {
    incr twice_area [expr {$x * $y_next - $x_next * $y}]
}
set die_area [expr {abs($twice_area) / 2.0 / $units / $units}]

# Kinds given by the instance name, then by the master
set name_kinds {
    clkbuf clock_tree
    macro_clkbuf clock_tree
    bank_clock_delay clock_tree
    hold hold
    rebuffer repair
    load_slew repair
    max_length repair
    wire repair
    split repair
    port_buffer repair
}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}
set master_kinds {
    ^SDF scan_flop
    ^DFF flop
    ^(DHL|DLL) latch
    ^ICG clock_gate
    ^HB hold
    ^TIE tie
    ^TAPCELL tap
    ^(FILLER|DECAP) fill
}
set kind_labels {
    flop "Flops"
    scan_flop "Scan flops"
    latch "Latches"
    clock_gate "Clock gates"
    clock_tree "Clock-tree buffers"
    hold "Hold and delay cells"
    repair "Repair buffers"
    tie "Tie cells"
    logic "Other logic"
    tap "Taps and end caps"
    fill "Fill and decap"
    macro "Macros"
}

# Count instances by master and by name prefix
set counts {}
set named {}
foreach {name master} $instances {
    set prefixes {}
    foreach {prefix kind} $name_kinds {
        if {[string match $prefix* $name]} {
            lappend prefixes $prefix
        }
    }
    if {[llength $prefixes] > 1} {
        miss "$name matches more than one name prefix"
        continue
    }
    dict incr counts $master
    dict incr named [list [lindex $prefixes 0] $master]
}
unset instances

# Classify each master and name prefix
set vts {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set kind_counts {}
set kind_areas {}
dict for {kind label} $kind_labels {
    foreach vt [concat $vts none] {
        dict set kind_counts $kind $vt 0
        dict set kind_areas $kind $vt 0.0
    }
}
set unclassified 0
set unsized 0
dict for {key count} $named {
    lassign $key prefix master
    set vt none
    set cell $master
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
        set kinds {}
        foreach {pattern kind} $master_kinds {
            if {[regexp $pattern $cell]} {
                lappend kinds $kind
            }
        }
        if {[llength $kinds] == 0} {
            set kinds logic
        }
    } elseif {[dict exists $macros $master]} {
        set kinds macro
    } else {
        set kinds {}
    }

    # A flow-named instance must be a buffer, an inverter or a delay cell
    if {$prefix ne ""} {
        if {$vt eq "none" || ![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            miss "$count instances named $prefix* have master $master, which is not a buffer, inverter or delay cell"
            set kinds {}
        } else {
            set kinds [dict get $name_kinds $prefix]
        }
    }
    if {[llength $kinds] != 1} {
        incr unclassified $count
        if {[llength $kinds] > 1} {
            miss "$count instances of $master fall in the kinds [join $kinds {, }]"
        }
        continue
    }
    dict set kind_counts $kinds $vt [expr {[dict get $kind_counts $kinds $vt] + $count}]
    if {![dict exists $sizes $master]} {
        continue
    }
    lassign [dict get $sizes $master] width height
    dict set kind_areas $kinds $vt [expr {[dict get $kind_areas $kinds $vt] + $count * $width * $height}]
}
if {$unclassified} {
    miss "$unclassified instances fall in no kind"
}

# Sort by Vt, sum the areas and check each master
set by_vt [dict create R 0 L 0 SL 0]
set logic_by_vt [dict create R 0 L 0 SL 0]
set area_by_vt [dict create R 0.0 L 0.0 SL 0.0]
set logic_area_by_vt [dict create R 0.0 L 0.0 SL 0.0]
set total_area 0.0
set cells {}
set macro_count 0
set macro_area 0.0
set macro_lines {}
dict for {master count} $counts {
    set area ""
    if {[dict exists $sizes $master]} {
        lassign [dict get $sizes $master] width height
        set area [expr {$width * $height}]
        set total_area [expr {$total_area + $count * $area}]
    } else {
        incr unsized $count
        miss "$count instances of $master, which has no SIZE in the LEFs given"
    }
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
        dict incr by_vt $vt $count
        set physical [regexp $physical_pattern $cell]
        if {!$physical} {
            dict incr logic_by_vt $vt $count
        }
        if {$area ne ""} {
            dict set area_by_vt $vt [expr {[dict get $area_by_vt $vt] + $count * $area}]
            if {!$physical} {
                dict set logic_area_by_vt $vt [expr {[dict get $logic_area_by_vt $vt] + $count * $area}]
            }
        }
        dict set cells $cell $vt $count
        if {![dict exists $approved $master]} {
            miss "$count instances of $master, which is not on the approved list"
        }
    } elseif {[dict exists $macros $master]} {
        incr macro_count $count
        if {$area ne ""} {
            set macro_area [expr {$macro_area + $count * $area}]
            lappend macro_lines [format "%-24s %6d %10.1f %10.1f" $master $count $area [expr {$count * $area}]]
        } else {
            lappend macro_lines [format "%-24s %6d %10s %10s" $master $count - -]
        }
    } else {
        miss "$count instances of $master, which is neither an approved cell nor a macro of $config_file"
    }
}
set with_vt [expr {[dict get $by_vt R] + [dict get $by_vt L] + [dict get $by_vt SL]}]
set logic_total [expr {[dict get $logic_by_vt R] + [dict get $logic_by_vt L] + [dict get $logic_by_vt SL]}]
set vt_area [expr {[dict get $area_by_vt R] + [dict get $area_by_vt L] + [dict get $area_by_vt SL]}]
set logic_area [expr {[dict get $logic_area_by_vt R] + [dict get $logic_area_by_vt L] + [dict get $logic_area_by_vt SL]}]
if {$with_vt == 0} {
    fail "no standard cell found in $layout_file"
}
if {$logic_total == 0} {
    fail "no logic cell found in $layout_file, only tap, filler and decap cells"
}
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $with_vt}]
set logic_share [expr {100.0 * [dict get $logic_by_vt SL] / $logic_total}]
set slvt_area_share [expr {$vt_area > 0 ? 100.0 * [dict get $area_by_vt SL] / $vt_area : 0.0}]
set logic_area_share [expr {$logic_area > 0 ? 100.0 * [dict get $logic_area_by_vt SL] / $logic_area : 0.0}]

# Judge the SLVT limit on the logic instances
# Tap, filler and decap cells are left out, because their number follows the row area rather
# than the logic and would dilute the share.
if {$logic_share > $slvt_limit} {
    miss [format "SLVT is %.2f%% of the %d logic instances, over %s%%" $logic_share $logic_total $slvt_limit]
}

# Check the kind totals against the instances and the area
set kind_total 0
set kind_area 0.0
dict for {kind row} $kind_counts {
    foreach vt [dict keys $row] {
        incr kind_total [dict get $row $vt]
        set kind_area [expr {$kind_area + [dict get $kind_areas $kind $vt]}]
    }
}
if {$kind_total != $found} {
    miss "the kinds hold $kind_total instances, the layout $found"
}
if {abs($kind_area - $total_area) > 1e-6 * $total_area} {
    miss [format "the kinds hold %.3f um2, the masters %.3f um2" $kind_area $total_area]
}
if {$total_area > $die_area * (1 + 1e-9)} {
    miss [format "the instances cover %.1f um2, more than the die area of %.1f um2" $total_area $die_area]
}

# Check the standard cells against the rows
set cell_area [expr {$total_area - $macro_area}]
if {$row_area <= 0} {
    miss "$layout_file has no placement rows"
} elseif {$cell_area > $row_area * (1 + 1e-9)} {
    miss [format "the standard cells cover %.1f um2, more than the row area of %.1f um2" $cell_area $row_area]
}
set fill_area [expr {[dict get $kind_areas fill R] + [dict get $kind_areas fill L] + [dict get $kind_areas fill SL]}]
set unfilled_area [expr {$cell_area - $fill_area}]

# Write the report
proc share {part whole} {
    if {$whole <= 0} {
        return "      -"
    }
    return [format "%6.2f%%" [expr {100.0 * $part / $whole}]]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Vt and cell use of $level"
puts $channel "Read from: $layout_file"
puts $channel "Sizes from: [join $lef_files "\n            "]"
puts $channel ""
puts $channel "The tables count every component of the layout, tap, filler and decap cells included."
puts $channel "The SLVT limit is judged on the logic instances, which are the standard cells other than"
puts $channel "TAPCELL*, FILLER* and DECAP* masters. Macros have no Vt and are listed apart."
puts $channel "Areas are the LEF sizes of the masters."
puts $channel ""
puts $channel "An instance named by a flow step is counted by its name: clkbuf*, macro_clkbuf* and bank_clock_delay* are"
puts $channel "clock-tree buffers, hold* are hold cells, and rebuffer*, load_slew*, max_length*, wire*, split* and port_buffer*"
puts $channel "are repair buffers. Any other instance is counted by its master: SDF* are scan flops, DFF* flops, DHL* and DLL*"
puts $channel "latches, ICG* clock gates, HB* delay cells, TIE* tie cells, TAPCELL* taps and end caps, FILLER* and DECAP* fill"
puts $channel "and decap, a macro of the sign-off configuration a macro, and any other standard cell other logic."
puts $channel ""
puts $channel "By Vt"
puts $channel ""
puts $channel [format "%-8s %10s %8s %12s %8s" Vt Instances Share "Area um2" Share]
foreach vt $vts {
    puts $channel [format "%-8s %10d %8s %12.1f %8s" [dict get $vt_names $vt] [dict get $by_vt $vt] [share [dict get $by_vt $vt] $with_vt] \
        [dict get $area_by_vt $vt] [share [dict get $area_by_vt $vt] $vt_area]]
}
puts $channel [format "%-8s %10d %8s %12.1f" Total $with_vt "" $vt_area]
puts $channel [format "%-8s %10d %8s %12.1f" Macros $macro_count "" $macro_area]
puts $channel ""
puts $channel [format "SLVT share of logic instances: %.2f%% of %d (limit %s%%, judged)" $logic_share $logic_total $slvt_limit]
puts $channel [format "SLVT share of all instances: %.2f%% of %d, tap, filler and decap cells included (not judged)" \
    $slvt_share $with_vt]
puts $channel [format "SLVT share by area: %.2f%% of %.1f um2 of logic cells, %.2f%% of %.1f um2 of all cells (not judged)" \
    $logic_area_share $logic_area $slvt_area_share $vt_area]
puts $channel "The limit applies to the share of logic instances only."
puts $channel ""
# Split one kind's figures into its Vt columns and their sum
# Macros have no Vt, so their columns are dashes and only the sum counts.
proc kind_row {figures kind number_format} {
    set row {}
    set sum 0
    foreach vt [concat $::vts none] {
        set value [dict get $figures $kind $vt]
        if {$vt ne "none"} {
            lappend row [format $number_format $value]
        }
        set sum [expr {$sum + $value}]
    }
    if {$kind eq "macro"} {
        set row {- - -}
    }
    return [list $row $sum]
}

puts $channel "By kind, instances"
puts $channel ""
puts $channel [format "%-22s %10s %10s %10s %10s" Kind RVT LVT SLVT Total]
dict for {kind label} $kind_labels {
    lassign [kind_row $kind_counts $kind %d] row sum
    puts $channel [format "%-22s %10s %10s %10s %10d" $label {*}$row $sum]
}
puts $channel [format "%-22s %10s %10s %10s %10d" Total [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL] $kind_total]
puts $channel ""
puts $channel "By kind, area in um2"
puts $channel ""
puts $channel [format "%-22s %10s %10s %10s %10s %8s" Kind RVT LVT SLVT Total Die]
dict for {kind label} $kind_labels {
    lassign [kind_row $kind_areas $kind %.1f] row sum
    puts $channel [format "%-22s %10s %10s %10s %10.1f %8s" $label {*}$row $sum [share $sum $die_area]]
}
puts $channel [format "%-22s %10.1f %10.1f %10.1f %10.1f %8s" Total [dict get $area_by_vt R] [dict get $area_by_vt L] [dict get $area_by_vt SL] \
    $kind_area [share $kind_area $die_area]]
puts $channel ""
puts $channel [format "Die area: %.1f um2, of which the instances cover %.1f um2 (%.2f%%)" $die_area $total_area [expr {100.0 * $total_area / $die_area}]]
puts $channel [format "Row area: %.1f um2, of which the standard cells cover %.1f um2 (%s) and %.1f um2 (%s) without fill and decap" \
    $row_area $cell_area [string trim [share $cell_area $row_area]] $unfilled_area [string trim [share $unfilled_area $row_area]]]
if {$unsized} {
    puts $channel "The areas leave out $unsized instances whose master has no SIZE."
}
puts $channel ""
puts $channel [format "%-24s %6s %10s %10s" Macro Count "Area um2" "Total um2"]
foreach line [lsort $macro_lines] {
    puts $channel $line
}
puts $channel [format "%-24s %6d %10s %10.1f" Total $macro_count "" $macro_area]
puts $channel ""
puts $channel [format "%-24s %8s %8s %8s %8s" Cell RVT LVT SLVT Total]
foreach cell [lsort [dict keys $cells]] {
    set row {}
    set sum 0
    foreach vt $vts {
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
    puts $channel "Every instance is an approved cell or a declared macro, and falls in exactly one kind."
    puts $channel "CELL REPORT PASS"
}
close $channel

# Verdict
puts [format "cell_report: %s: %d instances with a Vt, RVT %d, LVT %d, SLVT %d, %d macros" \
    $level $with_vt [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL] $macro_count]
puts [format "cell_report: %s: SLVT %.2f%% of %d logic instances (judged, limit %s%%), %.2f%% of all %d instances" \
    $level $logic_share $logic_total $slvt_limit $slvt_share $with_vt]
puts [format "cell_report: %s: %.1f um2 of instances on a die of %.1f um2, SLVT %.2f%% of the logic cell area, %.2f%% of all cell area" \
    $level $total_area $die_area $logic_area_share $slvt_area_share]
puts "cell_report: wrote $report_file"
if {[llength $misses]} {
    puts "cell_report: FAIL, [llength $misses] misses"
    exit 1
}
puts "cell_report: PASS"
