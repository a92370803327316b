# Release 3.1's INGRESS_STALLS change on the spares of the clk island nearest to the stall register
# The stall register takes its old input ANDed with the ingress open signal as the ports see it, which a
# spare flop holds one clk cycle after the core's open signal. The core's open signal is taken inverted
# from the net into the stream 0 ready register's gate, a buffered copy of the core's own gate output,
# so the island's inverter gives it back. The flop's QN feeds its scan chain and, through the NOR2 with
# its second input still tied low, the AND2.
set eco_stall_register {cell u_reg_core.stall_seen$_DFF_P_}
set eco_island_clock clk
set eco_island_anchor $eco_stall_register

# Let the change reach M5 and V4
# On the base rebuilt on the bank with islands the stall register's old input (from a repair buffer
# about 44 um away) runs 16 um on M5, and that net loses the register's D pin, so it must be routed
# anew. Every layer from M6 and V5 up stays the base's.
set eco_top_layer M5
set eco_connections [list \
  [list {spare inv} A {pin {cell _35981_} C}] \
  [list {spare inv} Y {new eco_open_next}] \
  [list {spare flop0} D {new eco_open_next}] \
  [list {spare nor2} A {pin {spare flop0} QN}] \
  [list {spare nor2} Y {new eco_open_seen}] \
  [list {spare and2} A [list pin $eco_stall_register D]] \
  [list {spare and2} B {new eco_open_seen}] \
  [list {spare and2} Y {new eco_stall_next}] \
  [list $eco_stall_register D {new eco_stall_next}]]
