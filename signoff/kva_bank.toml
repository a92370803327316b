# Fruitage-KVA bank partition
include = "signoff/kva_bank.limits.toml"
design = "designs/kva_bank.json"
patience = 3

[files]
synth = "build/kva_bank/synth.v"
def = "build/kva_bank/final.def"
gds = "build/kva_bank/final.gds"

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
