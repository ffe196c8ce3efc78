# Nephrite-PE functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 851 [get_ports clk]

# Configuration clock
# cfg_clk is clk divided by two outside the block and rises with every second
# clk edge, so it is timed as a generated clock of clk, not as a separate domain.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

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

# Scan held off
# scan_en is both the shift enable and the clock gates' test enable, and is
# low in this mode, so forced-open gates are not timed. Scan data paths stay
# timed, because the kit's SDFH and SDFL views give SI a setup and hold check
# without a condition beside the two on SE, and only those two fall to the
# constant. At the fast corner a port's SI hold reads the same here as in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Operand port
set operand_inputs [get_ports op_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 380 $operand_inputs
set_input_delay {*}$core_clock -min 0 $operand_inputs
set_output_delay {*}$core_clock -max 380 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0 [get_ports op_ready]

# Result port
set result_outputs [get_ports res_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 340 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 340 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$config_clock -max 850 $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max 850 $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs

# Interrupt
set_output_delay {*}$config_clock -max 680 [get_ports irq]
set_output_delay {*}$config_clock -min 0 [get_ports irq]

# Resets
# Both resets are synchronous and come from registers of the integrating chip.
# They get 40% of their clock's period outside, so the rest pays for the fanout tree.
set_input_delay {*}$core_clock -max 340 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 680 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# Scan ports
# The chains carry no functional data in this mode. Their ports still get
# half the period outside, so that every port stays timed, and their hold
# into the first flop of each chain is checked as described above.
set_input_delay {*}$core_clock -max 425 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 425 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
