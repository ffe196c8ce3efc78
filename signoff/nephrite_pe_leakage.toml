# Nephrite-PE sign-off configuration after the leakage-recovery ECO
include = "signoff/nephrite_pe_leakage.limits.toml"
design = "design.json"

# eco_dir moves the judged layout, for example to a development run of the ECO.
# Sign-off reports leakage at one [power] corner a run, TT unless power_corner
# names another, so the SS goal below is judged by a run of its own with
# -D power_corner=SS -D leakage_ceiling_mw=2.84.
[vars]
eco_dir = "build/flow/eco"
power_corner = "TT"
leakage_ceiling_mw = "2.17"

# The swaps change no function, so the final netlist is still proved against
# the synthesized one.
[files]
synth = "build/flow/synth/nephrite_pe.v"
def = "$eco_dir/nephrite_pe.def"
gds = "$eco_dir/nephrite_pe.gds"

# The ECO only changes the Vt of cells in place, on the routed database before
# fill, so everything but the cell masters and the fill is kept from it.
[frozen]
start = "build/flow/detail_route/nephrite_pe.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "cells move between SLVT, LVT and RVT of the same footprint, and the rows are filled again"

[power]
corner = "$power_corner"

# Leakage goal: at least 40% of the cells' leakage of the frozen design is
# recovered. Its sign-off leakage at TT was 2.25 mW, of which the macros'
# Liberty gives 2.06 mW, so the ceiling is 2.06 + 0.6 x 0.18 = 2.17 mW. At SS
# the cells leak about 7 times their TT figure, which gives 2.06 + 0.6 x 1.29 =
# 2.84 mW.
[[goal]]
figure = "leakage_over_ceiling_mw"
value = "leakage_power_mw - $leakage_ceiling_mw"
max = 0.0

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
