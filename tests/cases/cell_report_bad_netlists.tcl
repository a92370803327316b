# Layouts with too much SLVT, a cell off the approved list and a cell with no LEF size

if {[llength $argv] < 8} {
    puts stderr "usage: tclsh tests/cases/cell_report_bad_netlists.tcl GOOD.def REMOVED.txt SLVT_FILE SLVT_LIMIT_PCT UNAPPROVED_FILE APPROVED.txt UNSIZED_FILE LEF..."
    exit 1
}
set lef_files [lassign $argv good removed_file slvt_file slvt_limit unapproved_file approved_file unsized_file]

set channel [open $good]
set text [read $channel]
close $channel

# Count the standard cells of the layout by Vt
set component {^\s*- \S+ ([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL) }
set physical {^(TAPCELL|FILLER|DECAP)}
set lines [split $text \n]
set section 0
set logic_total 0
set logic_slvt 0
set all_total 0
set all_slvt 0
foreach line $lines {
    if {[regexp {^COMPONENTS } $line]} {
        set section 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$section && [regexp $component $line -> cell vt]} {
        incr all_total
        set slvt [expr {$vt eq "SL"}]
        incr all_slvt $slvt
        if {![regexp $physical $cell]} {
            incr logic_total
            incr logic_slvt $slvt
        }
    }
}
if {$logic_total == 0 || $all_total == $logic_total} {
    puts stderr "$good has no logic cells, or no tap, filler and decap cells"
    exit 1
}

# Move logic cells to SLVT until their share is one point over the limit
# Tap, filler and decap cells keep their Vt, so the share of all instances stays under the limit and
# only the share of logic instances can refuse this layout.
set wanted [expr {int(floor(($slvt_limit + 1.0) * $logic_total / 100.0)) + 1}]
set moved 0
set section 0
set slvt_lines {}
foreach line $lines {
    if {[regexp {^COMPONENTS } $line]} {
        set section 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set section 0
    } elseif {$section && $logic_slvt < $wanted && [regexp $component $line -> cell vt]
              && $vt ne "SL" && ![regexp $physical $cell]} {
        regsub {_ASAP7_75t_(R|L) } $line {_ASAP7_75t_SL } line
        incr moved
        incr logic_slvt
        incr all_slvt
    }
    lappend slvt_lines $line
}
set logic_share [expr {100.0 * $logic_slvt / $logic_total}]
set all_share [expr {100.0 * $all_slvt / $all_total}]
if {$logic_share <= $slvt_limit || $all_share > $slvt_limit} {
    puts stderr [format "cannot build the SLVT case from %s: %.2f%% of logic and %.2f%% of all instances against %s%%" \
        $good $logic_share $all_share $slvt_limit]
    exit 1
}
set channel [open $slvt_file w]
puts -nonewline $channel [join $slvt_lines \n]
close $channel
puts [format "Wrote %s with %d logic cells moved to SLVT, SLVT %.2f%% of %d logic and %.2f%% of all %d instances" \
    $slvt_file $moved $logic_share $logic_total $all_share $all_total]

# Turn the first INVx1 into the first cell removed from the list
set channel [open $removed_file]
set removed ""
while {[gets $channel line] >= 0} {
    if {![string match #* $line] && [string trim $line] ne ""} {
        set removed [lindex $line 0]
        break
    }
}
close $channel
if {$removed eq ""} {
    puts stderr "no removed cell in $removed_file"
    exit 1
}
set start [string first " INVx1_ASAP7_75t_R " $text]
if {$start < 0} {
    puts stderr "no INVx1_ASAP7_75t_R instance in $good"
    exit 1
}
set unapproved_text [string replace $text [expr {$start + 1}] [expr {$start + 17}] $removed]
set channel [open $unapproved_file w]
puts -nonewline $channel $unapproved_text
close $channel
puts "Wrote $unapproved_file with one INVx1_ASAP7_75t_R turned into $removed"

# Find an approved flop that none of the LEFs sizes
set sized {}
foreach lef_file $lef_files {
    set channel [open $lef_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
            dict set sized $master 1
        }
    }
    close $channel
}
set unsized ""
set channel [open $approved_file]
while {[gets $channel line] >= 0} {
    set master [string trim $line]
    if {[regexp {^DFF\S*_ASAP7_75t_(R|L|SL)$} $master] && ![dict exists $sized $master]} {
        set unsized $master
        break
    }
}
close $channel
if {$unsized eq ""} {
    puts stderr "every approved flop in $approved_file has a MACRO in the LEFs given"
    exit 1
}

# Turn the first plain flop into it, so the instance stays an approved flop
if {![regexp -indices -line {^\s*- \S+ (DFF\S*_ASAP7_75t_(R|L|SL)) } $text -> span]} {
    puts stderr "no plain flop in $good"
    exit 1
}
set flop [string range $text {*}$span]
set unsized_text [string replace $text {*}$span $unsized]
set channel [open $unsized_file w]
puts -nonewline $channel $unsized_text
close $channel
puts "Wrote $unsized_file with one $flop turned into $unsized"
