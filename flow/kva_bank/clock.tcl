# Bank clock tree

# Not written yet: no stage sources this file, and it stops if sourced.
# It will build the clk tree on the placed bank with the clock wires priced on M5,
# take the six memories' clock pins off the tree builder's macro tree and hang them on
# the register tree, bound the skew, and then repair hold at the fast corner.
error "the bank clock tree stage is not written yet"
