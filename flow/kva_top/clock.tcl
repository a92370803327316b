# Top clock tree

# Hold margin at the fast corner
# With 5 ps, hold repair after routing stopped at 3.5 ps and sign-off read 2.6 ps.
set hold_margin 10

# Hold from the scan inputs is timed in shift only, on clk
set scan_input_clock clk

proc build_clock_trees {} {
  global clock_buffers clock_root_buffer

  # Take the queue memories off the macro tree
  # The banks stay on it: the tree builder balances their clk pins by the insertion delay of their timing model.
  set memory_clock_pins [detach_clock_pins {fakeregfile_128x64 fakeregfile_64x64} {wclk rclk}]

  # Build the clk and reg_clk trees with bounded skew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 25 -max_slew 50

  # Hang the memories on the register tree
  hang_clock_pins $memory_clock_pins

  # Delay each bank's clock pin until its registers meet the top's on average
  # The tree builder balances a bank by the latest register in its timing model,
  # which left the banks' registers 60 to 75 ps ahead of the top's at SS.
  balance_bank_clocks ss
}

# Read the mean register clock arrival that the bank's views give for a corner
proc bank_latency {corner} {
  global bank_dir
  set path [file join $bank_dir kva_bank_$corner.latency]
  if {![file readable $path]} {
    flow_fail "the bank's clock latency $path can't be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^clk (-?[0-9.]+)$} $text -> latency]} {
    flow_fail "no clk latency in $path"
  }
  return $latency
}

proc balance_bank_clocks {corner} {
  global clock_buffers
  set delay_cell [lindex $clock_buffers 0]
  set bank_latency [bank_latency $corner]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock [lindex [get_clocks clk] 0]

  # Take the top's mean as the port budgets do, from the helper that the constraints source
  set top_mean [mean_clock_arrival clk $corner]
  set target [expr {$top_mean - $bank_latency}]
  puts [format "Clock tree: top registers at %.1f ps, bank registers %.1f ps behind the pin, pin target %.1f ps" \
    $top_mean $bank_latency $target]

  # Add buffers in front of each bank's pin while that brings it nearer its target
  foreach bank [lsort [lmap cell [get_cells u_bank*] { get_name $cell }]] {
    set pin [get_pins $bank/clk]
    set arrival [clock_arrival $pin $clock $corner]
    set box [[[ord::get_db_block] findITerm $bank/clk] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]
    set start $arrival
    set step 15.0
    set added 0
    while {$target - $arrival > $step / 2} {
      if {$added == 12} {
        flow_fail "$bank/clk still arrives at $arrival ps after 12 buffers, against $target ps"
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name bank_clock_delay -net_name bank_clock_delay
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_arrival $pin $clock $corner]
      set step [expr {max($arrival - $previous, 1.0)}]
      incr added
    }
    puts [format "Clock tree: %s/clk from %.1f to %.1f ps with %d buffers" $bank $start $arrival $added]

    # Stop on a pin that the tree already clocks later than its target, since buffers can't take delay away
    if {$arrival - $target > $step} {
      flow_fail [format "%s/clk arrives %.1f ps after its target" $bank [expr {$arrival - $target}]]
    }
  }
}
