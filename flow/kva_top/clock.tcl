# Top clock tree

# Not written yet: no stage sources this file, and it stops if sourced.
# It will build the clk tree to the four banks' clk pins and the top's own flops,
# balancing the top's port-side flops against the insertion delay of the bank timing
# model, put the queue memories' clock pins on the register tree, and build the
# reg_clk tree apart. Hold is then repaired at the fast corner.
error "the top clock tree stage is not written yet"
