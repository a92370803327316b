# Bank RTL whose hazard check holds a same-set read one cycle longer

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/bank_slow_hazard.tcl RTL_DIR OUT_DIR"
    exit 1
}
lassign $argv rtl_dir out_dir

# Copy the RTL
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set file_name [file join $out_dir kva_bank_issue.sv]
set channel [open $file_name]
set text [read $channel]
close $channel

# Block a read in the cycle after a same-set write as well
set old "    assign hazard = (stage_valid\[1\]"
if {[string first $old $text] < 0} {
    puts stderr "no hazard assignment in $file_name"
    exit 1
}
set text [string map [list $old "    logic hazard_late;\n\n    assign hazard = hazard_late || (stage_valid\[1\]"] $text]
set last [string last "endmodule" $text]
set text [string replace $text $last end "    always_ff @(posedge clk) begin\n        hazard_late <= set_match\[4\];\n    end\n\nendmodule\n"]

set channel [open $file_name w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out_dir with a hazard check that lasts two cycles"
