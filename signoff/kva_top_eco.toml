# Fruitage-KVA engine top with the INGRESS_STALLS ECO
include = ["signoff/kva_top.limits.toml", "signoff/kva_top_bumps.toml", "signoff/kva_top_eco_except.toml"]
design = "build/eco/src/design.json"
patience = 4

# The routed bank's views
[vars]
bank = "build/kva_bank"

# The ECO'd layout, and the synthesis of the patched RTL that it must equal
[files]
synth = "build/eco/kva_top/synth.v"
def = "build/eco/kva_top/final.def"
gds = "build/eco/kva_top/final.gds"

# The routed top without the ECO is the start
[frozen]
start = "build/kva_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the INGRESS_STALLS counter to the routed top of release 2.0, closed at 1 GHz; the excepted cells are its 192 cells of the old read-data cone that the new one replaces, and the 33 new flops with their clock leaf"

# The committed exceptions must be those that the ECO stage writes
[[rebuilt]]
committed = "signoff/kva_top_eco_except.toml"
built = "build/eco/kva_top/frozen_except.toml"

# No start cell moves, and the patch stays near its synthesized size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 700

# Speed, power and area of release 2.0 at 1 GHz
# Area stays within release 1.1 (R15), and power within its energy per cycle,
# the R15 figure times 1000/900.
# Logic power is the top's own: the total less its memories and its four banks.
[[goal]]
figure = "period_ns"
max = 1.0  # R18: 1.111

[[goal]]
figure = "power_mw"
max = 209.8544  # R15: 188.869

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.9669  # R15: 9.8702

[[goal]]
figure = "cell_area_um2"
max = 4883.29  # R15: 4883.29

# The bench must catch a stall counter that misses stream 1 or keeps its count through a core reset
[[fault]]
name = "stall_counter_one_stream"
patch = "tests/cases/eco_stalls_one_stream.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
name = "stall_counter_not_cleared"
patch = "tests/cases/eco_stalls_not_cleared.patch"
build = "make eco-src"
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
