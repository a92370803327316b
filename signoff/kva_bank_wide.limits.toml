# Fruitage-KVA bank partition with wide accumulator memories: the specification's limits.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# fakeram7_256x256 has no figure in the requirements. The specification's figure is linear in
# word width through the requirements' two 256-word figures: 0.6 mW + 18.75 uW per bit, 5.4 mW.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x256 = 5.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at the derivative's RTL freeze: 53% utilization in the partition, 120.53 by 105.03 um
[[goal]]
figure = "die_area_um2"
max = 12660
