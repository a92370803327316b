# Fruitage-KVA engine top
include = "signoff/kva_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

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
lef = "build/kva_bank/kva_bank.lef"
gds = "build/kva_bank/final.gds"
lib = { slow = "build/kva_bank/kva_bank_ss.lib", fast = "build/kva_bank/kva_bank_ff.lib", typical = "build/kva_bank/kva_bank_tt.lib" }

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
