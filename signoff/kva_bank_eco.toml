# Fruitage-KVA bank with release 4.1's NaN sum, made in metal alone on the spare cells of the routed
# kva_bank of release 5.0; its views keep the cell name kva_bank
include = "signoff/kva_bank.limits.toml"
design = "designs/kva_bank_eco.json"
patience = 3

# The metal-only revision's layout, and the synthesis of the patched copy that it must equal
[files]
synth = "build/eco_nan/kva_bank/synth.v"
def = "build/kva_bank_eco/final.def"
gds = "build/kva_bank_eco/final.gds"

# The routed kva_bank is the start
[frozen]
start = "build/kva_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 5.1 changes the NaN sum of the landscape bank in metal alone: a spare gate of the island nearest each lane is joined to its sign register's nets on M1 to M4 and V1 to V3, and every cell, fill cell, wire and via from M5 and V4 up stays that of the base"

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

# The nets that the change names, counted from its connection list (flow/lib/eco_nan.tcl) and not from
# the router's difference; the ECO stage stops if its list names another number
[[goal]]
figure = "nets_rerouted"
max = 16  # four a lane: the new sign input, the register's old input, the NaN flag and the island's tie net

# Speed, power and area of kva_bank (release 2.0 at 1 GHz)
[[goal]]
figure = "period_ns"
max = 1.0  # release 2.0: 1.0

[[goal]]
figure = "power_mw"
max = 40.7149  # the released bank's goal

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 4.7554  # the released bank's goal

[[goal]]
figure = "cell_area_um2"
max = 2346.48  # the released bank's goal


# Crossing and reset runs at the clk period and at the other 0.5% step.
# At four clk cycles per reg_clk cycle every reg_clk edge of a run at 1.000 ns
# lands at one offset in the clk cycle, so the bench's own runs of these tests
# use 0.995 or 1.005 ns, and these runs give each test the other periods.
[[extra_bench]]
top = "kva_tb"
files = ["rtl/kva_dispatch.sv", "rtl/kva_dispatch_queue.sv", "rtl/kva_emit_queue.sv", "rtl/kva_hash.sv", "rtl/kva_ingress.sv", "rtl/kva_job_table.sv", "build/eco_nan/src/rtl/kva_reg_core.sv", "rtl/kva_reg_port.sv", "rtl/kva_result_arbiter.sv", "rtl/kva_result_merge.sv", "rtl/kva_sequencer.sv", "rtl/kva_spill_queue.sv", "rtl/kva_sram_2p.sv", "build/eco_nan/src/rtl/kva_top.sv", "build/eco_nan/src/tb/kva_model.sv", "build/eco_nan/src/tb/kva_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=registers",
  "+test=registers +period_ns=0.995",
  "+test=reset_core",
  "+test=reset_core +period_ns=1.005",
  "+test=reset_xfer +reset=rst_n",
  "+test=reset_xfer +reset=rst_n +period_ns=0.995",
  "+test=reset_xfer +reset=reg_rst_n +seed=2",
  "+test=reset_xfer +reset=reg_rst_n +seed=2 +period_ns=1.005",
  "+test=reset_xfer +reset=both +seed=3",
  "+test=reset_xfer +reset=both +seed=3 +period_ns=0.995",
]

# Sweep status with the sweep emits of bank 0 held back
[[extra_bench]]
top = "kva_sweep_status_tb"
files = ["rtl/kva_dispatch.sv", "rtl/kva_dispatch_queue.sv", "rtl/kva_emit_queue.sv", "rtl/kva_hash.sv", "rtl/kva_ingress.sv", "rtl/kva_job_table.sv", "build/eco_nan/src/rtl/kva_reg_core.sv", "rtl/kva_reg_port.sv", "rtl/kva_result_arbiter.sv", "rtl/kva_result_merge.sv", "rtl/kva_sequencer.sv", "rtl/kva_spill_queue.sv", "rtl/kva_sram_2p.sv", "build/eco_nan/src/rtl/kva_top.sv", "build/eco_nan/src/tb/kva_model.sv", "tests/mutants/kva_sweep_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep_status"]

[[mode]]
name = "func"
sdc = ["constraints/kva_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The bench must catch a counter that counts a closed cycle, one that loses a back-pressure stall next
# to a closed window, a lane that keeps the old NaN and an infinity that gains the sign; each fault
# rebuilds the copy with the NaN patch, which this level reads
[[fault]]
name = "stall_counter_counts_closed"
patch = "tests/cases/eco_open_counts_closed.patch"
build = "make eco-nan-src"
fails = "bench"

[[fault]]
name = "stall_counter_loses_backpressure"
patch = "tests/cases/eco_open_loses_backpressure.patch"
build = "make eco-nan-src"
fails = "bench"

[[fault]]
name = "nan_lane_keeps_positive"
patch = "tests/cases/nan_lane_keeps_positive.patch"
build = "make eco-nan-src"
fails = "bench"

[[fault]]
name = "nan_sign_on_infinity"
patch = "tests/cases/nan_sign_on_infinity.patch"
build = "make eco-nan-src"
fails = "bench"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; the chains are tested by the scan shift simulation"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, synchronized in the bank"

# Bank boundary: every port is registered on both sides, so each side gets
# 35% of the period and the top's wire and buffers the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memories of the top, for the bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
