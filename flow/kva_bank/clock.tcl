# Bank clock tree

# Keep hold margin for the top
# Flat timing at the top reads hold inside the bank 4 to 6 ps worse than the bank alone.
set hold_margin 10

# The constraints time hold from the scan inputs in both modes
set scan_input_clock ""

# Fill each leaf of the tree with up to 32 registers
# Left to itself on the placement with spare-cell islands, the builder made leaves of 2 to 25 registers,
# a tree two levels deeper than release 4.0's, with 332 buffers against 165 and 0.33 mW more clock
# power. The released tree's leaves drove 6 to 49 registers, most of them 23 to 40.
set clock_cluster_options {-sink_clustering_size 32}

proc build_clock_trees {} {
  global clock_buffers clock_root_buffer memory_masters clock_cluster_options

  # Take the memories off the macro tree
  set memory_clock_pins [detach_clock_pins $memory_masters {clk}]

  # Build the clk tree with bounded skew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 25 -max_slew 50 \
    {*}$clock_cluster_options

  # Hang the memories on the register tree
  hang_clock_pins $memory_clock_pins
}
