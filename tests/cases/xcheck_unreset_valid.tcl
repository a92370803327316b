# Top RTL whose spill queue valid has no reset

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/xcheck_unreset_valid.tcl RTL_DIR OUT_DIR"
    exit 1
}
lassign $argv rtl_dir out_dir

# Copy the RTL
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set file_name [file join $out_dir kva_spill_queue.sv]
set channel [open $file_name]
set text [read $channel]
close $channel

# Drop the reset of the output valid
set old "            out_valid <= 1'b0;\n"
set start [string first $old $text]
if {$start < 0} {
    puts stderr "no reset of out_valid in $file_name"
    exit 1
}
set text [string replace $text $start [expr {$start + [string length $old] - 1}] ""]

set channel [open $file_name w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out_dir with out_valid of the spill queue left unreset"
