# Fruitage-KVA portrait top with release 3.1's INGRESS_STALLS change, made in metal alone on the spare
# cells of the routed portrait base
include = ["signoff/kva_top_tall.limits.toml", "signoff/kva_top_tall_bumps.toml"]
design = "build/eco_open/src/design.json"
patience = 4

# The routed bank's views
[vars]
bank = "build/kva_bank"

# The metal-only ECO's layout, and the synthesis of the sources with both patches that it must equal
[files]
synth = "build/eco_open/kva_top/synth.v"
def = "build/tall_eco/kva_top/final.def"
gds = "build/tall_eco/kva_top/final.gds"

# The routed portrait base is the start
[frozen]
start = "build/tall/kva_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 3.1 changes the INGRESS_STALLS counter on the portrait base in metal alone: spare cells of one island are joined to the counter's nets on M1 to M5 and V1 to V4, and every cell, fill cell, wire and via from M6 and V5 up stays that of the base; on the base of release 5.0 the stall register's old input runs on M5, which the change reroutes"

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change names, counted from its connection list (flow/kva_top_tall/eco_open.tcl) and
# not from the router's difference, so that a neighbour rerouted on M1 to M4 fails the goal; the ECO
# stage stops if its list names another number
[[goal]]
figure = "nets_rerouted"
max = 7  # the connection list: 3 new nets, 2 that gain a pin, the stall register's old input and the island's tie net

# Speed, power and area of the portrait top (release 3.0)
[[goal]]
figure = "period_ns"
max = 1.0  # release 2.0: 1.0

[[goal]]
figure = "power_mw"
max = 209.854  # release 2.0's goal for the ECO'd top, R15's 188.869 times 1000/900

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.967  # release 2.0's goal for the ECO'd top, R15's 9.8702 times 1000/900

[[goal]]
figure = "cell_area_um2"
max = 4883.3  # R15: 4883.29

# The bench must catch a counter that still counts a closed cycle, and one that loses a
# back-pressure stall next to a closed window
[[fault]]
name = "stall_counter_counts_closed"
patch = "tests/cases/eco_open_counts_closed.patch"
build = "make eco-open-src"
fails = "bench"

[[fault]]
name = "stall_counter_loses_backpressure"
patch = "tests/cases/eco_open_loses_backpressure.patch"
build = "make eco-open-src"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/kva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "kva_bank"
lef = "$bank/kva_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/kva_bank_ss.lib", fast = "$bank/kva_bank_ff.lib", typical = "$bank/kva_bank_tt.lib" }

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; the chains are tested by the scan shift simulation"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in the domains it resets"

# Register handshake: the request and acknowledge levels each pass a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_core.acknowledge_level"]
modes = ["func"]
reason = "four-phase handshake levels between reg_clk and clk"

# The payload is held stable while its level is high and sampled only behind the synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_write", "u_reg_port.request_data"]
to = ["u_reg_core.address", "u_reg_core.data", "u_reg_core.state"]
modes = ["func"]
reason = "request payload held in reg_clk flops from before the request level rises until the acknowledge is seen; the core samples it when it serves the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "read data held in a clk register while the acknowledge level is high; the port captures it when the synchronized acknowledge rises"

# Scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en holds every scan flop on its functional input, so no scan data is captured"
