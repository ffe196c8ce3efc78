# Nephrite-PE hold repair in shift mode

source flow/corners.tcl
source flow/lane_groups.tcl
set out_dir $flow_dir/cts

# Read the repaired tree with the shift constraints
# Shift times every input against the test clock's mean arrival, while
# functional mode times the AXI4-Lite inputs against cfg_clk's. The cfg_clk
# registers sit up to 25 ps after that arrival at the fast corner, so their
# inputs need hold delay that functional repair never asks for.
read_db $out_dir/tree.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $out_dir/shift_before_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary -digits 1 >> $out_dir/shift_before_repair.rpt

# Repair hold in shift mode
repair_timing -hold -hold_margin $hold_repair_margin
join_lane_groups "shift hold"
global_connect
detailed_placement
check_placement -verbose

# Report shift timing at both corners
estimate_parasitics -placement
set report $out_dir/shift_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
}
puts "cts: shift mode worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Save the tree
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "cts: saved $out_dir/$design.odb"
