# Bad inputs for the boundary timing check

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh tests/cases/boundary_bad_inputs.tcl BANK_SS.lib BANK.v TOP.v FUNC.sdc TABLE OUT_DIR"
    exit 1
}
lassign $argv liberty_file netlist_file top_netlist_file sdc_file table_file out_dir
file mkdir $out_dir

source [file join [file dirname [info script]] text_files.tcl]

# Rename the model's cell, so that the top's banks link to nothing
set count [regsub -line {^(\s*cell\s*\(\s*"?)kva_bank("?\s*\))} [read_text $liberty_file] {\1kva_bank_spare\2} text]
if {$count != 1} {
    puts stderr "no cell kva_bank in $liberty_file"
    exit 1
}
write_text [file join $out_dir kva_bank_ss_unlinked.lib] $text
puts "Wrote kva_bank_ss_unlinked.lib with the cell renamed kva_bank_spare"

# Rename the bank's module, so that the flat top has no netlist for its banks
set count [regsub -line {^module kva_bank\M} [read_text $netlist_file] {module kva_bank_spare} text]
if {$count != 1} {
    puts stderr "no module kva_bank in $netlist_file"
    exit 1
}
write_text [file join $out_dir kva_bank_unlinked.v] $text
puts "Wrote kva_bank_unlinked.v with the module renamed kva_bank_spare"

# Put the bank's module in front of the top's netlist, where it hides the model
write_text [file join $out_dir kva_top_with_bank.v] "[read_text $netlist_file][read_text $top_netlist_file]"
puts "Wrote kva_top_with_bank.v with the bank's module ahead of the top"

# Cut every path through the bank pins
set text "[read_text $sdc_file]\nset_false_path -through \[get_pins {u_bank*/*}\]\n"
write_text [file join $out_dir kva_top_no_boundary.sdc] $text
puts "Wrote kva_top_no_boundary.sdc with every path through a bank pin false"

# Break the slack of the first pin group in a session table, in place
set count [regsub -line {^(group\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t)[^\t]*$} [read_text $table_file] {\1n/a} text]
if {$count != 1} {
    puts stderr "no pin group line in $table_file"
    exit 1
}
write_text $table_file $text
puts "Rewrote $table_file with the first pin group's slack as n/a"
