# Nephrite-PE placement

source flow/load.tcl
source flow/lane_groups.tcl
set in_dir $flow_dir/floorplan
set out_dir $flow_dir/place
file mkdir $out_dir

# Read the floorplan
read_db $in_dir/$design.odb
read_sdc $func_sdc
set_routing_layers -signal $signal_bottom-$signal_top

# Swap in scan flops
source flow/scan_swap.tcl
global_connect

# Place globally
if {[info exists ::env(LANE_ARRANGEMENT)]} {
  set lane_arrangement $::env(LANE_ARRANGEMENT)
}
if {$lane_arrangement eq "weighted"} {
  weight_lane_nets $lane_net_weight
}
global_placement -timing_driven -density $place_density
write_db $out_dir/global.odb
write_def $out_dir/global.def

# Place the spare clusters
# They go in after global placement, so that config_port's own area is known,
# and ahead of stitching, so that their flops join the chains.
source flow/spares.tcl
place_spares $out_dir/spare_map.tsv

# Stitch the chains by location
source flow/scan_stitch.tcl

# Buffer every port
# A buffer at each port gives the integrator one known load and drive, and the
# inputs under case analysis (scan_en) already have their own buffer tree.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_repair_margin

# Legalize
# Cells added since the floorplan, scan flops included, join the supplies here.
join_lane_groups "place"
global_connect
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -format summary -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_timing_histogram -bin_size 10 > $out_dir/histogram.rpt
report_design_area

# Save the placement
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [list $tap_cell] $out_dir/$design.v
puts "place: saved $out_dir/$design.odb"
