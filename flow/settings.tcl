# Nephrite-PE layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Inputs and outputs
set design nephrite_pe
set flow_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist $flow_dir/synth/nephrite_pe.v
set func_sdc constraints/nephrite_pe.func.sdc
set shift_sdc constraints/nephrite_pe.shift.sdc

# Floorplan
set utilization 0.63
set height_to_width 1.4
# Core of RTL freeze, which the floorplan keeps (die 167.94 x 234.36 um)
set frozen_core_size {165.78 232.20}
set core_margin 1.08
set macro_halo 2.0
# Macro clock gates
# The RTL's gate cell takes 170 ps at the slow corner to drive a 25 fF macro
# clock pin; the strongest gate in the clock buffers' Vt takes about 35 ps.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_search 4.0
set pin_channel 10.0
set regfile_pair_gap 6.0
set regfile_row_gap 12.0
set regfile_clearance 10.0

# Lanes: an arrangement of flow/lane_regions.tcl. "weighted" gives the lanes
# no region, and weighs each lane's own nets three times in global
# placement; the record of the lane arrangements gives the others' figures.
# LANE_ARRANGEMENT and LANE_NET_WEIGHT in the environment override these for
# trials.
set lane_arrangement weighted
# Release 1.0's routed lane holds about 21,500 cells in 3,100 um2, which at
# the routed average density of 0.673 take about 4,650 um2 of free rows;
# taps bring that to 4,800 um2 of region.
set lane_region_area 4800
set lane_ring_depth 8.5
set lane_net_weight [expr {[info exists ::env(LANE_NET_WEIGHT)] ? $::env(LANE_NET_WEIGHT) : 3}]

# Pins
set pin_layer_across M4
set pin_layer_along M5
set pin_corner_clearance 5.0

# Power grid
set rail_width 0.018
# M5 straps stand at half the stock pitch, because the twelve register-file
# macros draw 24 mW in 92 x 79 um, and at the stock pitch a static estimate at
# placement dropped 4% there.
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
# M8 straps at half the mesh pitch, so that current on the M7 straps runs at
# most 5.4 um to an M8 strap: with M8 at 21.6 um, static drop at the register
# file reached 2.83% of VDD in sign-off, against 2.5%.
set m8_strap_pitch 10.8
set m7_strap_width 0.544
# 32 nm cuts at 78 nm leave 46 nm between V6 cuts
set m6_m7_cut_pitch 0.078
set supply_pin_layer M9
set mesh_resistance_m8 8.4e-3
set mesh_resistance_m9 8.9e-3

# Routing layers
set signal_bottom M2
set signal_top M7

# Placement
# Scan flops and the macro halos leave a least feasible density of about 0.647,
# so a lower target would only be raised by the placer.
set place_density 0.65
set scan_chain_count 16
set scan_band_columns 4
set scan_flop_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
  DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
  DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
  DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
  DFFLQNx2_ASAP7_75t_SL SDFLx2_ASAP7_75t_SL
  DFFLQNx3_ASAP7_75t_SL SDFLx3_ASAP7_75t_SL
}
# Spare cells: a 6 by 9 grid gives points about 27.6 x 25.8 um apart on the
# frozen core, and every cell is RVT, which the leakage ECO never changes.
set spare_grid {6 9}
set spare_masters {
  inverter INVx1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  nand NAND2xp5_ASAP7_75t_R
  nor NOR2xp33_ASAP7_75t_R
  aoi AOI22xp5_ASAP7_75t_R
  oai OAI22xp5_ASAP7_75t_R
  xor XOR2xp5_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  high TIEHIx1_ASAP7_75t_R
  low TIELOx1_ASAP7_75t_R
}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
# Regions are held to the core's average density at the first global
# placement, not to a fixed figure, because scan flops and halos already
# bring the average to about 0.647.
set region_density_margin 0.03

# Timing repair
set setup_repair_margin 0

# Clock tree
# The kit estimates clock wires at 51 ohm/um, more than M2 has, while the tree
# is routed on M4 and above, so clock wires are estimated with M5's values
# (19 ohm/um).
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
# Hold is repaired to 15 ps, so that the few scan hops and port paths that
# need buffers keep margin after routing and extraction.
set hold_repair_margin 15
# Hold is repaired once more on the extracted routes, where the flow reads a
# port's hold within 0.4 ps of sign-off, so a small margin is enough there.
set routed_hold_margin 5
set cfg_clk_chain_limit 24
set clock_balance_step 20

# Global route
set clock_bottom M4
set route_adjustment 0.25

# Detailed route
set detail_route_time_limit 4500

