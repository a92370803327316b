# Fruitage-KVA portrait top with release 3.1's INGRESS_STALLS change and release 5.2's register-port
# reset mend, laid out anew with the portrait base's flow files
include = ["signoff/kva_top_tall.limits.toml", "signoff/kva_top_tall_bumps.toml"]
design = "build/eco_open_reset/src/design.json"
patience = 4

# The routed bank's views
[vars]
bank = "build/kva_bank"

# The layout, and the synthesis of the sources with both stall-counter patches and the reset mend
[files]
synth = "build/eco_open_reset/kva_top/synth.v"
def = "build/tall_eco/kva_top/final.def"
gds = "build/tall_eco/kva_top/final.gds"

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
build = "make eco-open-reset-src"
fails = "bench"

[[fault]]
name = "stall_counter_loses_backpressure"
patch = "tests/cases/eco_open_loses_backpressure.patch"
build = "make eco-open-reset-src"
fails = "bench"

# The bench must catch a register-port reset that drops a served write, a port that takes a request held
# through its reset, and a cut write that still raises the acknowledge level
[[fault]]
name = "reg_reset_drops_served_write"
patch = "tests/cases/reg_reset_drops_served_write.patch"
build = "make eco-open-reset-src"
fails = "bench"

[[fault]]
name = "reg_reset_takes_held_request"
patch = "tests/cases/reg_reset_takes_held_request.patch"
build = "make eco-open-reset-src"
fails = "bench"

[[fault]]
name = "reg_reset_acknowledges_cut_write"
patch = "tests/cases/reg_reset_acknowledges_cut_write.patch"
build = "make eco-open-reset-src"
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
