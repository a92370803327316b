# Expected scan chain lengths and parities

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/scan_expect.tcl OUT.txt CHAINS.txt NETLIST.v \[BANK_CHAINS.txt\]"
    exit 2
}
lassign $argv out_file chain_file netlist_file bank_chain_file
set misses 0

proc miss {text} {
    puts "scan_expect: MISS: $text"
    incr ::misses
}

# Read a chain file into index -> {length parity}
# Every flop inverts, and so does every inverter listed on the way.
proc read_chains {file_name} {
    set chains {}
    set channel [open $file_name]
    set index ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^#} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
            dict set chains $index [list $length $length 0]
            continue
        }
        if {$index eq "" || ![regexp {^\s+(\S+) (\d+)$} $line -> name inversions]} {
            close $channel
            error "$file_name: cannot read the line '$line'"
        }
        lassign [dict get $chains $index] length total flops
        if {$name ne "end"} {
            incr flops
        }
        dict set chains $index [list $length [expr {$total + $inversions}] $flops]
    }
    close $channel
    set result {}
    dict for {index entry} $chains {
        lassign $entry length total flops
        if {$flops != $length} {
            error "$file_name: chain $index lists $flops flops against a length of $length"
        }
        dict set result $index [list $length [expr {$total % 2}]]
    }
    return $result
}

# Split a connection into single nets, most significant first
proc connection_nets {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set nets {}
        foreach part [split [string range $text 1 end-1] ,] {
            lappend nets [string trim $part]
        }
        return $nets
    }
    return [list $text]
}

# Read the netlist into driver and load maps
proc read_netlist {file_name} {
    global loads bank_pins
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            lappend loads($source) [list assign $target 0]
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {[lsearch -exact {module input output wire inout} $master] >= 0} {
            continue
        }
        set pins {}
        foreach {all pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin [connection_nets $connection]
        }
        if {$master in {kva_bank kva_bank_wide}} {
            foreach direction {scan_in scan_out} {
                set nets [dict get $pins $direction]
                set width [llength $nets]
                foreach net $nets position [lsort -integer -decreasing [lrange {0 1 2 3} 0 [expr {$width - 1}]]] {
                    set bank_pins($name,$direction,$position) $net
                    if {$direction eq "scan_in"} {
                        lappend loads($net) [list bank "$name $position" 0]
                    }
                }
            }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)\S*_ASAP7_75t_(R|L|SL)$} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
            lappend loads([lindex [dict get $pins A] 0]) [list cell [lindex [dict get $pins Y] 0] [regexp {^(INV|CKINV)} $master]]
        } else {
            foreach {pin nets} $pins {
                foreach net $nets {
                    lappend loads($net) [list other "$name.$pin" 0]
                }
            }
        }
    }
}

# Follow a net through buffers and inverters to the one place it ends
proc follow {net wanted} {
    global loads
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $wanted} {
            return [list $net $inversions]
        }
        set ends {}
        if {[info exists loads($net)]} {
            set ends $loads($net)
        }
        set chain_ends {}
        foreach end $ends {
            lassign $end kind target step
            if {$kind ne "other"} {
                lappend chain_ends $end
            }
        }
        if {[llength $chain_ends] != 1} {
            return [list "" $inversions "net $net reaches [llength $chain_ends] buffers, ports or bank scan inputs"]
        }
        lassign [lindex $chain_ends 0] kind target step
        incr inversions $step
        if {$kind eq "bank"} {
            return [list "bank $target" $inversions]
        }
        set net $target
    }
    return [list "" $inversions "net $net: more than 64 buffers"]
}

set chains [read_chains $chain_file]
puts "scan_expect: [dict size $chains] chains in $chain_file"

# Count the spare flops on each chain and in the netlist
set chain_spares {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        continue
    }
    if {[regexp {^\s+(spare_\d+_flop[01]) \d+$} $line]} {
        dict incr chain_spares $index
    }
}
close $channel
set channel [open $netlist_file]
set netlist_spares [regexp -all -line {^\s*SDFH\S*\s+\\?spare_\d+_flop[01]\s*\(} [read $channel]]
close $channel
set chain_spare_total 0
dict for {index count} $chain_spares {
    puts "scan_expect: chain $index holds $count spare flops"
    incr chain_spare_total $count
}
if {$chain_spare_total || $netlist_spares} {
    puts "scan_expect: $chain_spare_total spare flops on the chains, $netlist_spares SDFH spare flops in $netlist_file"
}
if {$chain_spare_total != $netlist_spares} {
    miss "the chains hold $chain_spare_total spare flops, the netlist $netlist_spares"
}

# Chains through the banks at the top
if {$bank_chain_file ne ""} {
    set bank_chains [read_chains $bank_chain_file]
    read_netlist $netlist_file
    for {set index 0} {$index < 16} {incr index} {
        set bank [expr {$index / 4}]
        set bank_chain [expr {$index % 4}]
        set result [follow "scan_in\[$index\]" ""]
        lassign $result target in_inversions fault
        if {$fault ne ""} {
            miss "chain $index: $fault"
            continue
        }
        if {$target ne "bank u_bank$bank $bank_chain"} {
            miss "chain $index: scan_in\[$index\] reaches $target, expected bank u_bank$bank chain $bank_chain"
            continue
        }
        set result [follow $bank_pins(u_bank$bank,scan_out,$bank_chain) "scan_out\[$index\]"]
        lassign $result target out_inversions fault
        if {$fault ne ""} {
            miss "chain $index: $fault"
            continue
        }
        lassign [dict get $bank_chains $bank_chain] length parity
        set parity [expr {($parity + $in_inversions + $out_inversions) % 2}]
        dict set chains $index [list $length $parity]
        puts "scan_expect: chain $index passes u_bank$bank chain $bank_chain, $in_inversions and $out_inversions inverters at the top"
    }
}

# Write one line per chain
set channel [open $out_file w]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] length parity
    puts $channel "$index $length $parity"
}
close $channel
puts "scan_expect: wrote [dict size $chains] chains to $out_file"
if {$misses} {
    puts "scan_expect: FAIL, $misses misses"
    exit 1
}
