# Bad inputs for the flat timing check

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tests/cases/flat_timing_bad_inputs.tcl FUNC.sdc BANK.spef BANK.v OUT_DIR"
    exit 1
}
lassign $argv sdc_file spef_file netlist_file out_dir
file mkdir $out_dir

source [file join [file dirname [info script]] text_files.tcl]

# Run the core clock at 0.9 ns instead of 1.0 ns
set count [regsub -line {^(set clk_period )1000$} [read_text $sdc_file] {\1900} text]
if {$count != 1} {
    puts stderr "no 1000 ps clk period in $sdc_file"
    exit 1
}
write_text [file join $out_dir kva_top_fast_clock.sdc] $text
puts "Wrote kva_top_fast_clock.sdc with clk at 900 ps"

# Drop the output delays of the spill and emit streams
set count [regsub -all -line {^set_output_delay .* \$egress_outputs\n} [read_text $sdc_file] {} text]
if {$count != 2} {
    puts stderr "expected two egress output delays in $sdc_file, found $count"
    exit 1
}
write_text [file join $out_dir kva_top_no_egress_delay.sdc] $text
puts "Wrote kva_top_no_egress_delay.sdc without the egress output delays"

# Keep the bank's first net and drop the rest
set text [read_text $spef_file]
set second_net [string first "\n*D_NET " $text [expr {[string first "\n*D_NET " $text] + 1}]]
if {$second_net < 0} {
    puts stderr "fewer than two nets in $spef_file"
    exit 1
}
write_text [file join $out_dir kva_bank_one_net.spef] [string range $text 0 $second_net]
puts "Wrote kva_bank_one_net.spef with the first net alone"

# Give the first INVx1 a master that no library has
set count [regsub -line {^(\s*)INVx1_ASAP7_75t_R } [read_text $netlist_file] {\1INVx1_ASAP7_75t_UNKNOWN } text]
if {$count != 1} {
    puts stderr "no INVx1_ASAP7_75t_R instance in $netlist_file"
    exit 1
}
write_text [file join $out_dir kva_bank_unknown_cell.v] $text
puts "Wrote kva_bank_unknown_cell.v with one INVx1 of an unknown master"
