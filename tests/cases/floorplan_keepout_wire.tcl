# Routed top with one signal wire in the keep-out

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/floorplan_keepout_wire.tcl ROUTED.def OUT.def"
    exit 1
}
lassign $argv routed_file out_file

set channel [open $routed_file]
set text [read $channel]
close $channel

# Read the die's corner
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    puts stderr "no rectangular DIEAREA in $routed_file"
    exit 1
}

# Add an M4 segment near the north-east corner to the first routed net
set start [string first "+ ROUTED " [string range $text [string first "\nNETS " $text] end]]
if {$start < 0} {
    puts stderr "no routed net in $routed_file"
    exit 1
}
set start [expr {$start + [string first "\nNETS " $text]}]
set line_end [string first "\n" $text $start]
set x [expr {$x1 - ($x1 - $x0) / 20}]
set y [expr {$y1 - ($y1 - $y0) / 20}]
set segment [format "\n      NEW M4 ( %d %d ) ( %d * )" $x $y [expr {$x + 2000}]]
set text [string cat [string range $text 0 [expr {$line_end - 1}]] $segment [string range $text $line_end end]]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out_file with an M4 wire at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
