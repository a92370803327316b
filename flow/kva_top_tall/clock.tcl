# Portrait top clock tree
# The trees and the bank balancing are the top's steps in flow/lib/clocks.tcl; the balancing buffers
# go on each bank pin's outer side, north of these mirrored banks.

# Hold margin at the fast corner, as on the landscape top
set hold_margin 10

# Hold from the scan inputs is timed in shift only, on clk, and chain 23's on reg_clk
set scan_input_clock clk
set scan_inputs_on_chain_clocks 1

proc build_clock_trees {} {
  build_top_clock_trees
}
