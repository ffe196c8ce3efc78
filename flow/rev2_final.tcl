# Nephrite-PE revision 2 final views

source flow/corners.tcl
source flow/extraction.tcl
set out_dir $flow_dir/rev2

# Read the spliced layout
read_def $out_dir/spliced.def
global_connect

# Save the views
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $out_dir/$design.v

# Extract and report timing at both corners
extract_routes $out_dir/$design.def $out_dir/$design.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/$design.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Report the paths through the patch
set patch_nets [get_nets rev2_*]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -through $patch_nets -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -through $patch_nets -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -through $patch_nets -fields {slew cap} -digits 1 > $out_dir/paths.rpt
report_checks -path_delay min -scenes fast -through $patch_nets -fields {slew cap} -digits 1 >> $out_dir/paths.rpt
puts "rev2: saved $out_dir/$design.odb, .def, .v and .spef"
