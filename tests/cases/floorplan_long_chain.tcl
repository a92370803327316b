# Bank with one chain lengthened

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_file $::env(CHAIN_CASE_DEF)
set out_file $::env(CHAIN_CASE_OUT)
set length $::env(CHAIN_CASE_LENGTH)
proc flow_fail {message} {
  error $message
}
source [file join $project_dir flow lib scan.tcl]

# Read the placed bank
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $layout_file
set block [ord::get_db_block]

# Trace chains 0 and 1 as they stand
foreach index {0 1} {
  lassign [trace_scan_chain $index] entries fault
  if {$fault ne ""} {
    error "chain $index: $fault"
  }
  set chain($index) [lmap entry $entries {lindex $entry 0}]
  set chain($index) [lrange $chain($index) 0 end-1]
  puts "Chain $index: [llength $chain($index)] flops"
}

# Pick a run of chain 1 from its middle, long enough to bring chain 0 to the length asked for
# The run must not end on a spare flop or a synchronizer, which the check refuses as a chain's end.
set count [expr {$length - [llength $chain(0)]}]
if {$count < 1 || $count > [llength $chain(1)] - 2} {
  error "chain 0 holds [llength $chain(0)] flops, so it cannot be brought to $length from chain 1"
}
set first [expr {[llength $chain(1)] / 2}]
while {[regexp {^spare_|_sync\.meta} [string map {\\ ""} [[lindex $chain(1) [expr {$first + $count - 1}]] getName]]]} {
  incr first
}
set run_first [lindex $chain(1) $first]
set run_last [lindex $chain(1) [expr {$first + $count - 1}]]
set after_run [lindex $chain(1) [expr {$first + $count}]]

# Find chain 0's last flop and its scan output
set tail_net [[[lindex $chain(0) end] findITerm QN] getNet]
set port [$block findBTerm "scan_out\[0\]"]

# Close chain 1 over the run, then hang the run between chain 0's last flop and its scan output
set run_in [[$run_first findITerm SI] getNet]
set run_out [[$after_run findITerm SI] getNet]
[$after_run findITerm SI] disconnect
[$after_run findITerm SI] connect $run_in
[$run_first findITerm SI] disconnect
[$run_first findITerm SI] connect $tail_net
$port disconnect
$port connect $run_out
write_def $out_file
puts "Wrote $out_file with $count flops of chain 1, [$run_first getName] to [$run_last getName], at the end of chain 0"
