# Bank clock tree

# Keep hold margin for the top
# Flat timing at the top reads hold inside the bank 4 to 6 ps worse than the bank alone.
set hold_margin 10

# The constraints time hold from the scan inputs in both modes
set scan_input_clock ""

proc build_clock_trees {} {
  global clock_buffers clock_root_buffer memory_masters

  # Take the memories off the macro tree
  set memory_clock_pins [detach_clock_pins $memory_masters {clk}]

  # Build the clk tree with bounded skew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 25 -max_slew 50

  # Hang the memories on the register tree
  hang_clock_pins $memory_clock_pins
}
