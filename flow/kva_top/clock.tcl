# Top clock tree

# Hold margin at the fast corner
# With 5 ps, hold repair after routing stopped at 3.5 ps and sign-off read 2.6 ps.
set hold_margin 10

# Hold from the scan inputs is timed in shift only, on clk
set scan_input_clock clk

proc build_clock_trees {} {
  build_top_clock_trees
}
