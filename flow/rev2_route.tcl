# Nephrite-PE revision 2 routes

source flow/load.tcl
set out_dir $flow_dir/rev2

# Read the held design
# Every net that the patch leaves alone stands as special wiring, which the
# router neither moves nor reroutes, so only the touched nets are routed.
read_def $out_dir/held.def

# Route on M1 to M5, so that V5 and every layer above keep the base's masks
# M1 is open because a used spare's pins sit between held wires, and on M2
# alone one end-of-line spacing at an OAI22 in a cluster could not be cleared.
# The patch taps no net that the base routes above M5.
set rev2_bottom_layer M1
set rev2_top_layer M5
set_routing_layers -signal $rev2_bottom_layer-$rev2_top_layer

# Route the touched nets globally
# Overflow does not stop the global route, so that the detailed route still
# shows where the touched nets meet trouble. The route check judges the
# congestion report.
file delete -force $out_dir/route_congestion.rpt
global_route -guide_file $out_dir/held.guide -allow_congestion -congestion_report_file $out_dir/route_congestion.rpt

# Leave an empty report where no edge is over its capacity
# The router writes the report only when an edge is over.
if {![file exists $out_dir/route_congestion.rpt]} {
  close [open $out_dir/route_congestion.rpt w]
}

# Route them in detail
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $rev2_bottom_layer \
  -top_routing_layer $rev2_top_layer -verbose 1
write_def $out_dir/held_routed.def
puts "rev2: wrote $out_dir/held_routed.def"
