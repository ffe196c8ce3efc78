# Nephrite-PE shift timing of a routed design

source flow/corners.tcl
set timed_dir $::env(TIMED_DIR)

# Read the routes and their extracted wires
read_db $timed_dir/$design.odb
foreach scene {slow fast} {
  read_spef -corner $scene $timed_dir/$design.spef
}

# Read the shift constraints on the extracted tree
# The port budgets take their reference register from the clock arrivals at
# the moment the SDC is read, so the wires are read first.
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

# Report both corners
set report $timed_dir/shift_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
}
puts [format "shift_timing: worst setup %+.1f ps, worst hold %+.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
