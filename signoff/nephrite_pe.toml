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

# ports that the specification gives no budget, and the drivers and loads of every port
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk registers to cfg_clk registers"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection bits are accepted and ignored, as the interface states"
