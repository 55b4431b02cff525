# Sign-off configuration of the block aoa
include = "signoff/aoa.limits.toml"
design = "design.json"

[files]
synth = "build/aoa/synth/aoa.v"
def = "build/aoa/final/aoa.def"
gds = "build/aoa/final/aoa.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
