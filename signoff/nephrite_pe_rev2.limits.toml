# Nephrite-PE revision 2 metal-only ECO sign-off limits, from the specification: the same limits as the frozen design
kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 placed cells, since synthesis settings alone move the count by half
cells = 160000

# static IR drop per rail
[limits]
ir_drop_pct = 2.5

# M1 to M7 for signals, M8 and M9 for power only
[routing]
top_layer = "M7"

# macro power for IR analysis: 2.0 mW per register-file macro, 3.5 mW for the active microcode macro.
# The setting applies to every instance of a macro, so all four microcode macros carry the active
# one's 3.5 mW: a conservative bound, since the active macro can be any of the four.
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x128 = 3.5 }

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# configuration clock, clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.026]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.026]

# operand port, from the job scheduler (west)
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# result port, to the result checker (east)
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# interrupt, on cfg_clk
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.680]

# back-to-back Fp12 multiplication on BLS12-381, four lanes
[[goal]]
figure = "bench_fp12_mul_cycles"
max = 2500

# die outline fixed at RTL freeze: 167.94 x 234.36 um, from 63% starting utilization at height:width 1.4
[[goal]]
figure = "die_area_um2"
min = 39350
max = 39360
