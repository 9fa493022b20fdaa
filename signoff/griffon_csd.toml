include = "signoff/griffon_csd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/griffon_csd.v"
def = "build/flow/final/griffon_csd.def"
gds = "build/flow/final/griffon_csd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped and stitched after synthesis"
