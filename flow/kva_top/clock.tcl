# Top clock tree

# Hold margin at the fast corner
# With 5 ps, hold repair after routing stopped at 3.5 ps and sign-off read 2.6 ps.
set hold_margin 10

# Hold from the scan inputs is timed in shift only, on clk
# The repair times chain 23's input on clk too, so that the released landscape layouts rebuild as they
# were built; shift mode times it on reg_clk, where it meets hold at the fast corner.
set scan_input_clock clk

proc build_clock_trees {} {
  build_top_clock_trees
}
