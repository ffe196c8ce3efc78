# Gated macro clock test constraints in ns without set_units

create_clock -name clk -period 0.851 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.1 -clock clk [get_ports {read_in write_in}]
