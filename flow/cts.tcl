# Nephrite-PE clock tree

source flow/corners.tcl
source flow/lane_groups.tcl
set in_dir $flow_dir/place
set out_dir $flow_dir/cts
file mkdir $out_dir

# Read the placement
read_db $in_dir/$design.odb
read_sdc $func_sdc
set_routing_layers -signal $signal_bottom-$signal_top
set_wire_rc -clock -layer $clock_wire_layer

# Take the macro clock gates off the clock
# Each macro clock pin has a clock gate of its own beside it. The gates are
# hung on the register tree afterwards, so that the tree builder does not
# balance the macros on a tree of their own.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
source flow/macro_gates.tcl
set macro_gate_inputs {}
set macro_clock_pins {}
foreach pair [macro_gate_pins $block] {
  lassign $pair pin gate
  set gate_input [$gate findITerm CLK]
  if {[$gate_input getNet] ne $clock_net} {
    error "cts: [$gate getName] is not clocked by clk"
  }
  lappend macro_clock_pins $pin
  lappend macro_gate_inputs $gate_input
}
foreach gate_input $macro_gate_inputs {
  $gate_input disconnect
}
puts "cts: [llength $macro_gate_inputs] macro clock gates taken off clk"

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options

# Collect the leaf nets of the clk tree
# A leaf drives registers and no further tree buffer or clock gate.
set leaf_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[$master getName] in $clock_buffers} {
      lappend pending [[[$pin getInst] getFirstOutput] getNet]
      set leaf 0
    } elseif {[string match ICG* [$master getName]]} {
      set leaf 0
    }
  }
  if {$leaf && $net ne $clock_net} {
    lappend leaf_nets $net
  }
}

# Hang each macro clock gate on the nearest leaf
proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  return {}
}
set dbu [$block getDbUnitsPerMicron]
foreach gate_input $macro_gate_inputs {
  lassign [[$gate_input getInst] getLocation] gate_x gate_y
  set best_net NULL
  set best_distance inf
  foreach net $leaf_nets {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $gate_input connect $best_net
  puts [format "cts: %s on %s, %.1f um from its buffer" [[$gate_input getInst] getName] \
    [$best_net getName] [expr {$best_distance / double($dbu)}]]
}

# Buffer each macro clock gate
# The microcode banks in the top corners lie 80 to 90 um from any leaf, and a
# gate hung higher up the tree without a buffer took a slow edge over that
# wire, so every gate gets a clock buffer of its own beside it, which drives
# the gate alone. The gate still drives its macro pin alone.
set count 0
foreach gate_input $macro_gate_inputs {
  set gate [$gate_input getInst]
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_pins "[$gate getName]/CLK"] \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name macro_clock_$count -net_name macro_clock_$count
  incr count
}

# Time the tree as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_arrival [mean_clock_arrival clk slow]

proc clock_arrival_at {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Move the macro clock buffers up the tree
# Each gate's buffer takes its clock from higher up the tree while its macro
# pin is later than the registers' mean, and goes back down one level if that
# left it further from the mean.
foreach pin $macro_clock_pins gate_input $macro_gate_inputs {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set buffer_input [[driver_of [$gate_input getNet]] findITerm A]
  set late [expr {[clock_arrival_at $name] - $clk_arrival}]
  while {$late > $clock_balance_step / 2} {
    set driver [driver_of [$buffer_input getNet]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffers} break
    set child [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set earlier [expr {[clock_arrival_at $name] - $clk_arrival}]
    if {abs($earlier) > abs($late)} {
      $buffer_input disconnect
      $buffer_input connect $child
      estimate_parasitics -placement
      break
    }
    set late $earlier
  }
  puts [format "cts: %s at %.1f ps, on %s" $name [clock_arrival_at $name] [[$buffer_input getNet] getName]]
}

# Delay cfg_clk to the clk tree
# cfg_clk has a few hundred registers and a short tree, while the clk tree
# is some 300 ps deep, so a chain at the cfg_clk port lines the two up.
for {set count 0} {$count < $cfg_clk_chain_limit} {incr count} {
  set cfg_clk_arrival [mean_clock_arrival cfg_clk slow]
  puts [format "cts: mean arrival clk %.1f ps, cfg_clk %.1f ps" $clk_arrival $cfg_clk_arrival]
  if {$cfg_clk_arrival + $clock_balance_step / 2 > $clk_arrival} break
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets cfg_clk] \
    -buffer_name cfg_clk_delay_$count -net_name cfg_clk_delay_$count
  estimate_parasitics -placement
}

# Time ports against the built tree
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf
source flow/scan_hops.tcl
report_scan_hops $out_dir/scan_hops_stitched.tsv
source flow/scan_restitch.tcl
estimate_parasitics -placement
report_scan_hops $out_dir/scan_hops.tsv

# Report timing before repair
report_worst_slack -max -digits 1 > $out_dir/before_repair.rpt
report_worst_slack -min -digits 1 >> $out_dir/before_repair.rpt
report_tns -max -digits 1 >> $out_dir/before_repair.rpt
report_tns -min -digits 1 >> $out_dir/before_repair.rpt

# Keep the spare flops as placed
# The tree builder refuses a dont_touch sink and the chain order moves their
# scan inputs, so the spare flops get it only now, ahead of the repairs that
# would resize them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops kept as placed"

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin

# Repair the slew of hold buffers
# Hold repair puts the smallest delay cells on register-file write data, and
# each of these drives a pair of macros 45 um apart. The slew repair can size
# such a cell up past its hold, so hold is repaired once more behind it.
repair_design
repair_timing -hold -hold_margin $hold_repair_margin

# Legalize
join_lane_groups "cts"
global_connect
detailed_placement
check_placement -verbose

# Report the tree at both corners
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $out_dir/tree.rpt
report_clock_skew -hold -digits 1 >> $out_dir/tree.rpt
foreach scene {slow fast} {
  puts [format "cts: %s mean arrival clk %.1f ps, cfg_clk %.1f ps" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival cfg_clk $scene]]
  report_clock_latency -scenes $scene -digits 1 >> $out_dir/tree.rpt
}

# Report timing at both corners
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
report_design_area
puts "cts: [llength [$block getInsts]] cells"

# Save the tree
write_db $out_dir/tree.odb
puts "cts: saved $out_dir/tree.odb"
