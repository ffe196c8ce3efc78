# Nephrite-PE detailed route

source flow/corners.tcl
source flow/lane_groups.tcl
set in_dir $flow_dir/global_route
set out_dir $flow_dir/detail_route
file mkdir $out_dir

# Read the global routes
read_db $in_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Clear the stop file of an earlier route
file delete -force $out_dir/stop

# Route in detail
detailed_route -output_drc $out_dir/drc_first.rpt -bottom_routing_layer $signal_bottom \
  -top_routing_layer $signal_top -verbose 1 {*}$route_options
report_wire_length -summary -detailed_route

# Extract as sign-off does
source flow/extraction.tcl
write_def $out_dir/routed.def
extract_routes $out_dir/routed.def $out_dir/routed.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/routed.spef
}

# Time ports against the extracted tree
# The port budgets take their reference register from the clock arrivals of
# the moment the SDC is read, so it is read again on the extracted wires.
# Read ahead of any wires, the reference sat 6.7 ps late at the fast corner.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set report $out_dir/before_hold.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary -digits 1 >> $report

# Repair hold on the extracted routes
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_global_routing_layer_adjustment $signal_bottom-$signal_top $route_adjustment
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
join_lane_groups "detail route"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $signal_bottom \
  -top_routing_layer $signal_top -verbose 1 {*}$route_options
report_wire_length -summary -detailed_route

# Save the routes
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [list $tap_cell] $out_dir/$design.v
puts "detail_route: saved $out_dir/$design.odb"

# Extract and report timing at both corners
extract_routes $out_dir/$design.def $out_dir/$design.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/$design.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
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
# Limits on the scan_en tree too, which the functional constant hides
unset_case_analysis [get_ports scan_en]
set limits_file [open $out_dir/limits.rpt a]
puts $limits_file "scan_en free:"
close $limits_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_clock_skew -setup -digits 1 > $out_dir/tree.rpt
report_clock_skew -hold -digits 1 >> $out_dir/tree.rpt
report_design_area
puts "detail_route: [llength [[ord::get_db_block] getInsts]] cells"
