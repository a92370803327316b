# Release 5.2's register-port reset mend on kva_top_eco
# The names are the start's. In the register core, _06453_ is the register-port reset as the core sees
# it (high in reset), _06440_ state bit 0 inverted and net806 state bit 1. _09815_ is a read with the
# core out of reset and _10092_ the write's performance. The five-input NAND _24321_ gives the write's
# service inverted (_10089_, and _10090_ after an inverter) once its fifth input is held high.
# The state logic sits by the counter's island, so it takes that island's free spares.
# Join the service's net on M4, since its join on M3 beside the state island ended on its held wire's end
set eco_join_layers {_10089_ M4 spare_06_flop1_scan_qn M4}

set eco_islands {}
dict set eco_islands state [list clk {cell u_reg_core.state[0]$_DFFE_PP_} shared]
dict set eco_islands core [list clk {cell u_reg_core.acknowledge_level$_DFFE_PP_}]
dict set eco_islands port [list reg_clk {cell u_reg_port.request_level$_DFFE_PP_}]

set state_tie {pin {spare tielo state} L}
set core_tie {pin {spare tielo core} L}
set cut_flop {spare flop1 state}
set held_flop {spare flop0 port}
set reset_flop {spare flop1 port}

set eco_connections {}

# Perform a served write with neither reset in its enable
# The NOR of both resets into _24321_ is left driving nothing, since both resets' nets run on M7.
lappend eco_connections \
  [list {spare nand2 state} Y {new eco_core_high}] \
  [list {cell _24321_} E {new eco_core_high}]

# Keep CORE_WRITE through the register-port reset once the write is served
# The reset also enters the state through _35595_, which only acts in CORE_IDLE, where no write is
# served, so that input stays.
lappend eco_connections \
  [list {spare aoi22 state} A1 {net _09815_}] \
  [list {spare aoi22 state} A2 {net _09815_}] \
  [list {spare aoi22 state} B1 {net _10089_}] \
  [list {spare aoi22 state} B2 {net _06453_}] \
  [list {spare aoi22 state} Y {new eco_state_kept}] \
  [list {cell _35593_} A {new eco_state_kept}]

# Mark a served write that the register-port reset cuts
# The spare flop holds the mark inverted, so its QN is the mark.
lappend eco_connections \
  [list {spare oai22 state} A1 [list pin $cut_flop QN]] \
  [list {spare oai22 state} A2 {net _06453_}] \
  [list {spare oai22 state} B1 {net _10090_}] \
  [list {spare oai22 state} B2 {net _10090_}] \
  [list {spare oai22 state} Y {new eco_write_kept_n}] \
  [list $cut_flop D {new eco_write_kept_n}]

# Set the acknowledge level on a read, without the core reset, or on a write that was not cut
lappend eco_connections \
  [list {spare nor2 core} A {net _06440_}] \
  [list {spare nor2 core} B {net net806}] \
  [list {spare nor2 core} Y {new eco_core_read}] \
  [list {spare inv core} A [list pin $cut_flop QN]] \
  [list {spare inv core} Y {new eco_write_whole}] \
  [list {spare aoi22 core} A1 {net _10092_}] \
  [list {spare aoi22 core} A2 {new eco_write_whole}] \
  [list {spare aoi22 core} B1 {new eco_core_read}] \
  [list {spare aoi22 core} B2 {new eco_core_read}] \
  [list {spare aoi22 core} Y {new eco_acknowledge_unset}] \
  [list {cell _35687_} B {new eco_acknowledge_unset}]

# Load the read data without the core reset
lappend eco_connections \
  [list {cell eco_cell_68} A {new eco_core_read}]

# Serve without the seen-low flop, which the port's hold-off replaces
lappend eco_connections \
  [list {cell _24570_} D $core_tie]

# Hold off a request that is high when the port's reset begins until it has been seen low
# _06517_ is the port's reset, high in reset, and port_net7593 the request. One spare flop notes the
# reset while the request is low, the other sets the hold-off while it is high, so that only one of
# them takes the reset at an edge. The NOR2 with its other input tied low gives the reset inverted.
lappend eco_connections \
  [list {spare nor2 port} A {net _06517_}] \
  [list {spare nor2 port} Y {new eco_port_reset_n}] \
  [list {spare oai22 port} A1 {new eco_port_reset_n}] \
  [list {spare oai22 port} A2 [list pin $reset_flop QN]] \
  [list {spare oai22 port} B1 {new eco_port_reset_n}] \
  [list {spare oai22 port} B2 {net port_net7593}] \
  [list {spare oai22 port} Y {new eco_reset_seen_next}] \
  [list $reset_flop D {new eco_reset_seen_next}] \
  [list {spare nand2 port} A {net _06517_}] \
  [list {spare nand2 port} B [list pin $reset_flop QN]] \
  [list {spare nand2 port} Y {new eco_reset_begins_n}] \
  [list {spare inv port} A {net port_net7593}] \
  [list {spare inv port} Y {new eco_request_low}] \
  [list {spare aoi22 port} A1 [list pin $held_flop QN]] \
  [list {spare aoi22 port} A2 {new eco_reset_begins_n}] \
  [list {spare aoi22 port} B1 {new eco_request_low}] \
  [list {spare aoi22 port} B2 {new eco_request_low}] \
  [list {spare aoi22 port} Y {new eco_request_held_next}] \
  [list $held_flop D {new eco_request_held_next}] \
  [list {spare and2 port} A {net port_net7593}] \
  [list {spare and2 port} B [list pin $held_flop QN]] \
  [list {spare and2 port} Y {new eco_request_taken}] \
  [list {cell _24911_} A {new eco_request_taken}]

# Delay chain 23's scan input for hold against reg_clk
lappend eco_connections \
  [list {spare buf port} A {net port_net7645}] \
  [list {spare buf port} Y {new eco_scan_in_23}] \
  [list {cell u_reg_port.request_data[16]$_DFFE_PP_} SI {new eco_scan_in_23}]
