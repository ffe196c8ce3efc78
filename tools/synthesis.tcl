# Nephrite-PE synthesis

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Read slow-corner cells, RVT first
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the SRAM macros last
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Bar flops without a scan twin
# Plain flops map only to DFFHQN and DFFLQN, which the scan step swaps for
# SDFH and SDFL after the floorplan. Scan flops and latches stay out of
# synthesis, and clock gates come only from the clock_gate wrapper.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name
set_reset_inputs {rst_n cfg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top nephrite_pe {*}$sources
read_sdc -read_dir /opt/signoff constraints/nephrite_pe.func.sdc

# Build the netlist
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat $out_dir/nephrite_pe.v
write_register_record $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
