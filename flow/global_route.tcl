# Nephrite-PE global route

source flow/corners.tcl
source flow/lane_groups.tcl
set in_dir $flow_dir/cts
set out_dir $flow_dir/global_route
file mkdir $out_dir

# Read the clock tree
read_db $in_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Route signals on M2 to M7
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_global_routing_layer_adjustment $signal_bottom-$signal_top $route_adjustment
global_route -verbose -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt
report_wire_length -summary -global_route

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out_dir/before_repair.rpt
report_worst_slack -min -digits 1 >> $out_dir/before_repair.rpt
report_tns -max -digits 1 >> $out_dir/before_repair.rpt
report_tns -min -digits 1 >> $out_dir/before_repair.rpt

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_repair_margin {*}$route_setup_options
repair_timing -hold -hold_margin $hold_repair_margin
repair_design
repair_timing -hold -hold_margin $hold_repair_margin

# Repair setup behind the hold buffers
# Hold buffers at the register-file write data also sit on setup paths from
# the lanes, so setup is repaired once more with them in place.
repair_timing -setup -setup_margin $setup_repair_margin {*}$route_setup_options

# Repair slew and load on the scan_en tree
# The functional SDC holds scan_en at 0, so timing sees its tree as constant,
# computes no slew on it and repairs none. Sign-off checks slew on every net
# in both modes, so the tree is repaired here with the constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize and route the changes
join_lane_groups "global route"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt

# Report timing at both corners
estimate_parasitics -global_routing
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
report_clock_skew -setup -digits 1 > $out_dir/tree.rpt
report_clock_skew -hold -digits 1 >> $out_dir/tree.rpt
report_wire_length -summary -global_route
report_design_area
puts "global_route: [llength [[ord::get_db_block] getInsts]] cells"

# Save the routes
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "global_route: saved $out_dir/$design.odb"
