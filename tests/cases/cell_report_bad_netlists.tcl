# Layouts with too much SLVT, a cell off the approved list and a cell with no LEF size

if {[llength $argv] < 7} {
    puts stderr "usage: tclsh tests/cases/cell_report_bad_netlists.tcl GOOD.def REMOVED.txt SLVT_FILE UNAPPROVED_FILE APPROVED.txt UNSIZED_FILE LEF..."
    exit 1
}
set lef_files [lassign $argv good removed_file slvt_file unapproved_file approved_file unsized_file]

set channel [open $good]
set text [read $channel]
close $channel

# Move every logic cell from RVT and LVT to SLVT
# Move all logic, not only the simple gates, because the fill and taps of a routed layout would
# otherwise keep the share under the limit.
set prefix {^(\s*- \S+ )}
set logic {(?!TAPCELL|FILLER|DECAP)[A-Za-z0-9]+_ASAP7_75t_}
set moved 0
set slvt_text [regsub -all -line "$prefix\\m($logic)(R|L) " $text {\1\2SL }]
foreach line [split $slvt_text \n] {
    if {[regexp "$prefix\\m${logic}SL " $line]} {
        incr moved
    }
}
set channel [open $slvt_file w]
puts -nonewline $channel $slvt_text
close $channel
puts "Wrote $slvt_file with $moved logic cells in SLVT"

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
