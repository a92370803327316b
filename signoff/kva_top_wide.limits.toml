# Fruitage-KVA engine top level on the wide-accumulator banks, in the portrait outline: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ingress streams, west edge, adjacent parser
[[timing.port]]
name = ["pair0_*", "pair1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Spill and emit streams, east edge, egress across the die
[[timing.port]]
name = ["spill_*", "emit_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Every port in scan shift, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock sources
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput on evenly spread keys: two pairs per cycle
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 2000

# Outline at the derivative's RTL freeze: 265 by 318 um, 1.2 times as tall as wide, as the portrait top
[[goal]]
figure = "die_area_um2"
max = 84300
