# Netlists or layouts with too much SLVT and with a cell off the approved list

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tests/cases/cell_report_bad_netlists.tcl GOOD.v|GOOD.def REMOVED.txt SLVT_FILE UNAPPROVED_FILE"
    exit 1
}
lassign $argv good removed_file slvt_file unapproved_file

set channel [open $good]
set text [read $channel]
close $channel

# Move the simple gates from RVT and LVT to SLVT
# A Verilog instance starts a line with its master, a DEF component names it second.
set prefix {^( |\s*- \S+ )}
set moved 0
set slvt_text [regsub -all -line "$prefix\\m((INV|BUF|NAND|NOR|AO|OA)\[A-Za-z0-9\]*_ASAP7_75t_)(R|L) " $text {\1\2SL }]
foreach line [split $slvt_text \n] {
    if {[regexp "$prefix\\m(INV|BUF|NAND|NOR|AO|OA)\[A-Za-z0-9\]*_ASAP7_75t_SL " $line]} {
        incr moved
    }
}
set channel [open $slvt_file w]
puts -nonewline $channel $slvt_text
close $channel
puts "Wrote $slvt_file with $moved inverters, buffers and simple gates in SLVT"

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
set text [string replace $text [expr {$start + 1}] [expr {$start + 17}] $removed]
set channel [open $unapproved_file w]
puts -nonewline $channel $text
close $channel
puts "Wrote $unapproved_file with one INVx1_ASAP7_75t_R turned into $removed"
