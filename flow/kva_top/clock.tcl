# Top clock tree

# Hold margin at the fast corner
set hold_margin 5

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
}
