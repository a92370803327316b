# Bank netlist with one flop taken off a chain

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tests/cases/scan_skipped_flop.tcl CHAINS.txt GOOD.v BAD.v"
    exit 1
}
lassign $argv chain_file good bad

# Take the first three flops of chain 1
set channel [open $chain_file]
set flops {}
set in_chain 0
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set in_chain [expr {$index == 1}]
    } elseif {$in_chain && [regexp {^\s+(\S+) \d+$} $line -> name] && $name ne "end"} {
        lappend flops $name
    }
}
close $channel
if {[llength $flops] < 3} {
    puts stderr "chain 1 of $chain_file has fewer than three flops"
    exit 1
}
lassign $flops first second third

set channel [open $good]
set text [read $channel]
close $channel

# Find the connection of one pin of a named instance
proc pin_span {text name pin} {
    set start [string first "\\$name  (" $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        error "no instance $name"
    }
    set end [string first ";" $text $start]
    set body [string range $text $start $end]
    if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body -> span]} {
        error "instance $name has no pin $pin"
    }
    lassign $span first last
    return [list [expr {$start + $first}] [expr {$start + $last}]]
}

# Feed the third flop from the first, so the second drives nothing
lassign [pin_span $text $first QN] qn_first qn_last
set first_output [string range $text $qn_first $qn_last]
lassign [pin_span $text $third SI] si_first si_last
set text [string replace $text $si_first $si_last $first_output]
puts "Connected SI of $third to $first_output, leaving $second off chain 1"

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
