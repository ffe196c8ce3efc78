# Nephrite-PE scan shift mode

set_units -time ps -capacitance fF

# Test clock
# Both clock ports carry the same 100 MHz test clock in phase during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macro variation
# The SRAM macros have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Shift held on
# scan_en is high for the whole shift, which selects the scan input of every
# flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

# Scan chains
# The tester drives and samples the chains at 20% of the test period.
set_input_delay {*}$test_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0 [get_ports scan_out*]

# Other ports
# Functional ports are held or ignored by the tester during shift. They are
# timed on the test clock with the same share, so no endpoint is left open.
set held_inputs [get_ports {op_* res_* s_axi_* rst_n cfg_rst_n} -filter "direction == input"]
set ignored_outputs [get_ports {op_* res_* s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$test_clock -max 2000 $held_inputs
set_input_delay {*}$test_clock -min 0 $held_inputs
set_output_delay {*}$test_clock -max 2000 $ignored_outputs
set_output_delay {*}$test_clock -min 0 $ignored_outputs
