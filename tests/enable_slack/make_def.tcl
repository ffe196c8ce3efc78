# Gated macro clock test layout

# Read the kit
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef

# Write an unplaced DEF of the netlist
read_verilog [file dirname [info script]]/gate.v
link_design gate_test
write_def $::env(GATE_DEF)
puts "gate-test: wrote $::env(GATE_DEF)"
