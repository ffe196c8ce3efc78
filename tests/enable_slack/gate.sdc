# Gated macro clock test constraints

set_units -time ps -capacitance fF
create_clock -name clk -period 851 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 100 -clock clk [get_ports {read_in write_in}]
