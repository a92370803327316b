# Top netlist whose spill queue valid flop never sees its reset

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/xcheck_netlist_unreset_valid.tcl NETLIST OUT_NETLIST"
    exit 1
}
lassign $argv netlist out_netlist

set channel [open $netlist]
set text [read $channel]
close $channel

# Feed the flop from its own output, so that it keeps an unknown start
set pattern {(\\u_spill_queue\.out_valid\S*\s+\(\.CLK\([^)]*\),\s*\.QN\(([^)]*)\),\s*\.D\()([^)]*)\)}
if {[regsub $pattern $text "\\1\\2)" text] != 1} {
    puts stderr "no spill queue out_valid flop with CLK, QN and D in $netlist"
    exit 1
}

file mkdir [file dirname $out_netlist]
set channel [open $out_netlist w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out_netlist with the spill queue's out_valid fed from its own output"
