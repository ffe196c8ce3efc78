# Nephrite-PE sign-off configuration
include = "signoff/nephrite_pe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nephrite_pe.v"
def = "build/flow/final/nephrite_pe.def"
gds = "build/flow/final/nephrite_pe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/nephrite_pe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nephrite_pe.shift.sdc"]

# macros, with behavioral models of our own
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
