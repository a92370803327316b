# Portrait top with one spare-cell island taken out
# Every cell of the island goes, with its pins on every net, so the island's grid point stands empty.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tests/cases/floorplan_missing_island.tcl LAYOUT.def OUT.def ISLAND"
    exit 1
}
lassign $argv layout_file out_file island
if {![regexp {^spare_\d+$} $island]} {
    puts stderr "$island is no island name of the form spare_NN"
    exit 1
}

set channel [open $layout_file]
set text [read $channel]
close $channel

# Split the file at its component and net sections
foreach section {COMPONENTS NETS} {
    if {![regexp -indices "\n$section \\d+ ;\n" $text start] || ![regexp -indices "\nEND $section\n" $text end]} {
        puts stderr "no $section section in $layout_file"
        exit 1
    }
    set bounds($section) [list [lindex $start 1] [lindex $end 0]]
}
lassign $bounds(COMPONENTS) components_start components_end
lassign $bounds(NETS) nets_start nets_end
if {$components_end > $nets_start} {
    puts stderr "$layout_file lists its nets before its components"
    exit 1
}
set head [string range $text 0 $components_start]
set components [string range $text [expr {$components_start + 1}] $components_end]
set middle [string range $text [expr {$components_end + 1}] $nets_start]
set nets [string range $text [expr {$nets_start + 1}] $nets_end]
set tail [string range $text [expr {$nets_end + 1}] end]

# Drop the island's components and correct the count
set removed [regsub -all "\n *- ${island}_\[a-z0-9\]+ \[^;\]*;" "\n$components" "" components]
set components [string range $components 1 end]
if {$removed == 0} {
    puts stderr "no cell of $island in $layout_file"
    exit 1
}
regexp {\nCOMPONENTS (\d+) ;\n$} $head -> count
regsub {\nCOMPONENTS \d+ ;\n$} $head "\nCOMPONENTS [expr {$count - $removed}] ;\n" head

# Drop the island's pins from the nets, and any line left empty
set pins [regsub -all "\\( ${island}_\[a-z0-9\]+ \[^ ()\]+ \\) ?" $nets "" nets]
regsub -all {\n[ \t]+(?=\n)} $nets "" nets

set channel [open $out_file w]
puts -nonewline $channel "$head$components$middle$nets$tail"
close $channel
puts "Wrote $out_file without $island: $removed cells and $pins net pins removed"
