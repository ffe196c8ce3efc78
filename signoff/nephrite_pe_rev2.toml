# Nephrite-PE sign-off configuration of revision 2, the metal-only ECO on the leakage ECO's layout
include = "signoff/nephrite_pe_rev2.limits.toml"
design = "build/rev2/design.json"

# The design file, the patched RTL and bench are written by make from the
# patches in eco/rev2. eco_power_mw is the leakage ECO's power of the same
# build, which make passes from that configuration's report; the default is
# release 1.2's figure. Leakage is judged at one [power] corner a run, as for
# the leakage ECO.
[vars]
rev2_dir = "build/flow/rev2"
eco_power_mw = "76.859"
power_corner = "TT"
leakage_ceiling_mw = "2.17"

# The final netlist is proved against the synthesis of the patched RTL
[files]
synth = "build/rev2/synth/nephrite_pe.v"
def = "$rev2_dir/nephrite_pe.def"
gds = "$rev2_dir/nephrite_pe.gds"

# Only wires and vias of M1 to M5 and V1 to V4 change. The patch's nets are
# routed on M1 to M5 beside the base's wiring, which stands fixed, and the
# patch taps no net that the base routes above M5, so V5 and every layer above
# it keep the base's masks, and the clock tree, the cells, their places and
# the fill are the base's.
[frozen]
start = "build/flow/eco/nephrite_pe.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_g2_7_flop1", "spare_g2_7_flop2", "u_config_port.last_is_one_q$_SDFFE_PP0P_", "u_config_port.last_error_q$_SDFFE_PP0P_"]
reason = "revision 2 is a metal-only ECO: spare cells of the base take the patch, and only the nets that it touches are routed again; the two spare flops that it takes keep their place, clock and scan connections and take the RTL's register names, which the clock tree and the cell counts see as one flop removed and one added each"

[power]
corner = "$power_corner"

# Rerouted nets: the patch's 29 nets, the outputs of the 2 spare flops that it
# takes, the 14 base nets that it taps or cuts, and the 6 tie nets of the
# clusters whose spares it takes
[[goal]]
figure = "nets_rerouted"
max = 51

# No cell moves or changes size; the two renamed spare flops are the only
# cells counted as added and removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2

# Leakage under the leakage ECO's ceilings (2.17 mW at TT, 2.84 mW at SS)
[[goal]]
figure = "leakage_over_ceiling_mw"
value = "leakage_power_mw - $leakage_ceiling_mw"
max = 0.0

# Workload power within 1% of the leakage ECO's
[[goal]]
figure = "power_change_pct"
value = "100 * (power_mw - $eco_power_mw) / $eco_power_mw"
min = -1.0
max = 1.0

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
