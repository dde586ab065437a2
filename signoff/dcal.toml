include = "signoff/dcal.limits.toml"
design = "design.json"

[files]
synth = "build/dcal/synth/dcal.v"
def = "build/dcal/final/dcal.def"
gds = "build/dcal/final/dcal.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcal_shift.sdc"]

# Macros, with our own simulation models in which a write replaces the word
[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL declares the ports and drives scan_out low"
