# Portrait top with one cell moved into the strip that only the keep-out rule's rectangle covers
# The strip, x 212 to 265 um and y 238.5 to 251.75 um, lies outside the process monitor's rectangle.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/floorplan_strip_cell.tcl PLACED.def OUT.def"
    exit 1
}
lassign $argv placed_file out_file

set channel [open $placed_file]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit]} {
    puts stderr "no UNITS line in $placed_file"
    exit 1
}

# Move the first placed inverter or buffer to x 230 um, y 245 um
if {![regexp -indices {\n +- (\S+) (?:INV|BUF)\S+ (?:\+ SOURCE \S+ )?\+ PLACED \( (-?\d+) (-?\d+) \)} $text match name x y]} {
    puts stderr "no placed inverter or buffer in $placed_file"
    exit 1
}
set cell [string range $text {*}$name]
set text [string replace $text [lindex $x 0] [lindex $y 1] [format "%d %d" [expr {230 * $unit}] [expr {245 * $unit}]]]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out_file with $cell at 230 245 um"
