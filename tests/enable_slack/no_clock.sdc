# Gated macro clock test constraints without a clock

set_units -time ps -capacitance fF
set_case_analysis 0 [get_ports scan_en]
