# Netlist with one gate of the wrong type

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/equiv_bad_netlist.tcl GOOD.v BAD.v"
    exit 1
}
lassign $argv good bad

set channel [open $good]
set text [read $channel]
close $channel

# Turn the first XOR2x2 into an XNOR2x2, which has the same pins
if {![regexp -indices {\n XOR2x2_(ASAP7_75t_[A-Z]+) ([^ ]+) \(} $text match]} {
    puts stderr "no XOR2x2 instance in $good"
    exit 1
}
lassign $match first last
set line [string range $text [expr {$first + 1}] $last]
set text [string replace $text $first [expr {$first + 7}] "\n XNOR2x2"]
puts "Changed [lindex $line 1] from [lindex $line 0] to XNOR2x2"

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
