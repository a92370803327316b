# Fruitage-KVA landscape top with release 3.1's INGRESS_STALLS change, made in metal alone on the spare
# cells of the routed kva_top_eco of release 5.0, on four kva_bank_eco
include = ["signoff/kva_top.limits.toml", "signoff/kva_top_bumps.toml"]
design = "designs/kva_top_eco2.json"
patience = 4

# The revised bank's views
[vars]
bank = "build/kva_bank_eco"

# The metal-only revision's layout, its GDS streamed with the revised bank, and the synthesis of the
# copy with the NaN patch that it must equal
[files]
synth = "build/eco_reset/kva_top/synth.v"
def = "build/eco2/kva_top/final.def"
gds = "build/eco2/kva_top/final.gds"

# The routed kva_top_eco is the start
[frozen]
start = "build/eco/kva_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "release 5.1 changes the INGRESS_STALLS counter of kva_top_eco in metal alone: spare cells of one island are joined to the counter's nets on M1 to M6 and V1 to V5, and every cell, fill cell, wire and via from M7 and V6 up stays that of the base; release 1.1 routed the stall register's old input on M2 to M6, and the change reroutes that net"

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

# The nets that the change names, counted from its connection lists (flow/kva_top/eco_open.tcl and
# eco_reset.tcl) and not from the router's difference; the ECO stage stops if they name another number
[[goal]]
figure = "nets_rerouted"
max = 40  # the counter's 7 (3 new, 2 gaining a pin, the stall register's old input, its island's tie) and 33 more for the reset mend: 13 new, 13 that gain a pin, two more islands' ties and 5 that only lose one

# Speed, power and area of kva_top_eco (release 2.0 at 1 GHz)
# Logic power is the top's own: the total less its memories and its four banks.
[[goal]]
figure = "period_ns"
max = 1.0  # release 2.0: 1.0

[[goal]]
figure = "power_mw"
max = 209.8544  # kva_top_eco's goal

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.9669  # kva_top_eco's goal

[[goal]]
figure = "cell_area_um2"
max = 4883.29  # kva_top_eco's goal

# The bench must catch a counter that counts a closed cycle, one that loses a back-pressure stall next
# to a closed window, a lane that keeps the old NaN and an infinity that gains the sign; each fault
# rebuilds the copy with the reset mend, which this level reads
[[fault]]
name = "stall_counter_counts_closed"
patch = "tests/cases/eco_open_counts_closed.patch"
build = "make eco-reset-src"
fails = "bench"

[[fault]]
name = "stall_counter_loses_backpressure"
patch = "tests/cases/eco_open_loses_backpressure.patch"
build = "make eco-reset-src"
fails = "bench"

[[fault]]
name = "nan_lane_keeps_positive"
patch = "tests/cases/nan_lane_keeps_positive.patch"
build = "make eco-reset-src"
fails = "bench"

[[fault]]
name = "nan_sign_on_infinity"
patch = "tests/cases/nan_sign_on_infinity.patch"
build = "make eco-reset-src"
fails = "bench"

# The bench must catch a register-port reset that drops a served write, a port that takes a request held
# through its reset, and a cut write that still raises the acknowledge level
[[fault]]
name = "reg_reset_drops_served_write"
patch = "tests/cases/reg_reset_drops_served_write.patch"
build = "make eco-reset-src"
fails = "bench"

[[fault]]
name = "reg_reset_takes_held_request"
patch = "tests/cases/reg_reset_takes_held_request.patch"
build = "make eco-reset-src"
fails = "bench"

[[fault]]
name = "reg_reset_acknowledges_cut_write"
patch = "tests/cases/reg_reset_acknowledges_cut_write.patch"
build = "make eco-reset-src"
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
report = "build/signoff/kva_bank_eco/report.json"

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
reason = "asynchronous reset inputs, each synchronized in the domains it resets; of the registers that a synchronized reset reaches without clearing them, at most one depends on it at any edge, and one that misses its assertion at an edge sees it at the next"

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
