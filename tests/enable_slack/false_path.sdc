# Gated macro clock test constraints with an enable left untimed

set_units -time ps -capacitance fF
create_clock -name clk -period 851 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 100 -clock clk [get_ports {read_in write_in}]
set_false_path -to [get_pins u_macro/ren_in]
