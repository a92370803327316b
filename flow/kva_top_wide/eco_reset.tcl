# Release 5.2's register-port reset mend on kva_top_wide
# The names are the start's. In the register core, net9170 is the register-port reset as the core sees
# it (high in reset), net1011 a copy, net1015 the same inverted and net4379 the core reset; _06472_ is state bit 0
# inverted and net1007 state bit 1. The NAND4 _24406_ gives the write's service inverted (_10117_) once
# its input A no longer carries both resets, and _10118_ is then the write's performance. The NAND3
# _35753_ holds the state in CORE_WRITE, and the NOR2 _35752_ sets the acknowledge level and, through
# the same net, ends CORE_WRITE.
set eco_islands {}
dict set eco_islands state [list clk {cell u_reg_core.state[0]$_DFFE_PP_}]
dict set eco_islands cut [list clk {cell u_reg_core.state[1]$_DFFE_PP_}]
dict set eco_islands port [list reg_clk {cell u_reg_port.request_level$_DFFE_PP_}]

# Keep the change on M1 to M4 and V1 to V3
# Every net that loses a pin runs on M4 or below; every layer from M5 and V4 up stays the base's.
set eco_top_layer M4

# Join these nets on M3 or M4, since their joins on M2 in the state registers' rows ended on held
# wires' ends; net556 joins on M3 alone, since its join on M4 beside the port island ended on its held
# wire's end too
set eco_join_layers {_10117_ M3 net1007 M3 net4379 M3 net556 {M3 M3}}

set cut_flop {spare flop0 cut}
set held_flop {spare flop0 port}
set reset_flop {spare flop1 port}

set eco_connections {}

# Perform a served write with neither reset in its enable
# The NAND4's input A takes the net of its input B, state bit 0 inverted, a second time.
lappend eco_connections \
  [list {cell _24406_} A {net _06472_}]

# Read without the core reset, for the acknowledge level and the read data
lappend eco_connections \
  [list {spare nor2 state} A {net _06472_}] \
  [list {spare nor2 state} B {net net1007}] \
  [list {spare nor2 state} Y {new eco_core_read}] \
  [list {cell _24121_} A {new eco_core_read}] \
  [list {cell _35752_} A {new eco_core_read}]

# Set the acknowledge level on a write only if it was not cut
lappend eco_connections \
  [list {spare and2 state} A {net _10118_}] \
  [list {spare and2 state} B [list pin $cut_flop QN]] \
  [list {spare and2 state} Y {new eco_write_whole}] \
  [list {cell _35752_} B {new eco_write_whole}]

# Hold CORE_WRITE until the write is performed, and clear it on the register-port reset only while
# no write is served
# The NOR2's net no longer ends CORE_WRITE on a cut write, so the performance enters here.
lappend eco_connections \
  [list {spare or2 state} A {net net4379}] \
  [list {spare or2 state} B {net _10118_}] \
  [list {spare or2 state} Y {new eco_state_leave}] \
  [list {spare aoi22 state} A1 {net net1011}] \
  [list {spare aoi22 state} A2 {net _10117_}] \
  [list {spare aoi22 state} B1 {new eco_state_leave}] \
  [list {spare aoi22 state} B2 {new eco_state_leave}] \
  [list {spare aoi22 state} Y {new eco_state_kept}] \
  [list {cell _35753_} A {new eco_state_kept}]

# Mark a served write that the register-port reset cuts
lappend eco_connections \
  [list {spare aoi22 cut} A1 [list pin $cut_flop QN]] \
  [list {spare aoi22 cut} A2 {net net1015}] \
  [list {spare aoi22 cut} B1 {net _10117_}] \
  [list {spare aoi22 cut} B2 {net _10117_}] \
  [list {spare aoi22 cut} Y {new eco_write_cut_next}] \
  [list $cut_flop D {new eco_write_cut_next}]

# Serve without the seen-low flop, which the port's hold-off replaces
# The OR4's input D takes the net of its input C, the request level seen inverted, a second time.
lappend eco_connections \
  [list {cell _24657_} D {net _06498_}]

# Hold off a request that is high when the port's reset begins until it has been seen low
# net556 is the request, from the INVx2 that drives it past the island to the start gate, and _06550_
# the port's reset, high in reset. The island's inverter gives the request inverted, since the INVx1
# that drives net555, the request inverted, stands 89 um from the island, too far for the slew limit.
# One spare flop notes the reset while the request is low, the other sets the hold-off while it is
# high, so that only one of them takes the reset at an edge. The NOR2 with its other input tied low
# gives the reset inverted. The hold-off enters the start gate beside the acknowledge pulse.
lappend eco_connections \
  [list {spare nor2 port} A {net _06550_}] \
  [list {spare nor2 port} Y {new eco_port_reset_n}] \
  [list {spare oai22 port} A1 {new eco_port_reset_n}] \
  [list {spare oai22 port} A2 [list pin $reset_flop QN]] \
  [list {spare oai22 port} B1 {new eco_port_reset_n}] \
  [list {spare oai22 port} B2 {net net556}] \
  [list {spare oai22 port} Y {new eco_reset_seen_next}] \
  [list $reset_flop D {new eco_reset_seen_next}] \
  [list {spare nand2 port} A {net _06550_}] \
  [list {spare nand2 port} B [list pin $reset_flop QN]] \
  [list {spare nand2 port} Y {new eco_reset_begins_n}] \
  [list {spare aoi22 port} A1 [list pin $held_flop QN]] \
  [list {spare aoi22 port} A2 {new eco_reset_begins_n}] \
  [list {spare inv port} A {net net556}] \
  [list {spare inv port} Y {new eco_request_low}] \
  [list {spare aoi22 port} B1 {new eco_request_low}] \
  [list {spare aoi22 port} B2 {new eco_request_low}] \
  [list {spare aoi22 port} Y {new eco_request_held_next}] \
  [list $held_flop D {new eco_request_held_next}] \
  [list {spare and2 port} A {net _06504_}] \
  [list {spare and2 port} B [list pin $held_flop QN]] \
  [list {spare and2 port} Y {new eco_request_free}] \
  [list {cell _25103_} D {new eco_request_free}]
