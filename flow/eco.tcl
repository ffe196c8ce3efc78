# Nephrite-PE leakage-recovery ECO

source flow/corners.tcl
set in_dir $flow_dir/final
set out_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$flow_dir/eco"}]
file mkdir $out_dir

# Swap limits
# The flow's timing and sign-off's differ by path. On release 1.0's layout
# sign-off read the swapped paths 3 ps above this floor of 20 ps; on the
# layout with weighted lane nets it reads a lane's q_row2 to digit_double path
# 8 ps below it (+12.0 ps).
set setup_margin 20.0
# Rounds go on until no cell is left whose setup slack over the floor covers
# the delay that its swap adds and which has not failed twice; the round
# limit only bounds the run time.
set round_limit 200
set tries_limit 2
# A swap adds this share of the cell's own delay at the slow corner: the kit's
# SS tables give 18 to 23% from SLVT to LVT and 24 to 32% from LVT to RVT.
array set step_growth {SL 0.25 L 0.35}
array set next_vt {SL L L R}
# Only this share of a path's slack is handed out in one round, because the
# cells of a path are chosen apart from each other. Once this few cells are
# left, all of them are tried.
set round_share 0.7
set sample_least 100
expr {srand(7)}

# Count cells of a master pattern
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Read worst slack in ps
proc scene_slack {scene min_max} {
  expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}
}

# Read worst slack over scenes
proc worst_slack {scenes min_max} {
  set worst inf
  foreach scene $scenes {
    set worst [expr {min($worst, [scene_slack $scene $min_max])}]
  }
  return $worst
}

# Count slew, load and fanout violations
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# Count the same with scan_en free in both modes
# Both SDCs hold scan_en constant, so its tree has no slew here, while
# sign-off checks that tree's slew too.
proc free_scan_violations {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set count [limit_violations]
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
  return $count
}

# Print worst slack by mode and corner
proc report_slacks {label} {
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
    puts [format "eco: %s %s setup %+.1f ps slow, %+.1f ps fast; hold %+.1f ps slow, %+.1f ps fast" \
      $label $mode [scene_slack $slow max] [scene_slack $fast max] [scene_slack $slow min] \
      [scene_slack $fast min]]
  }
}

# design_power gives total, sequential, combinational, clock, macro and pad
# groups of four: internal, switching, leakage, total.
proc report_leakage {label} {
  set power [sta::design_power [sta::find_scene slow]]
  set total [expr {[lindex $power 2] * 1e3}]
  set macros [expr {[lindex $power 18] * 1e3}]
  puts [format "eco: %s leakage at SS %.3f mW, cells %.3f mW, macros %.3f mW" \
    $label $total [expr {$total - $macros}] $macros]
}

# Find the timing pins of a cell, each with its direction
proc cell_pins {name} {
  set pins {}
  foreach term [[[[ord::get_db_block] findInst $name] getMaster] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin $name/[$term getName]]
    if {$pin ne "NULL"} {
      lappend pins $pin [expr {[$term getIoType] eq "OUTPUT"}]
    }
  }
  return $pins
}

# Worst setup and hold through a cell, and its own delay as the arrival that
# its outputs add to the latest input before them
proc cell_timing {pins} {
  set setup inf
  set hold inf
  set output_arrival -inf
  set input_arrivals {}
  foreach {pin is_output} $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set arrival [get_property $pin arrival_max]
    if {$is_output} {
      set output_arrival [expr {max($output_arrival, $arrival)}]
    } else {
      lappend input_arrivals $arrival
    }
  }
  set latest -inf
  foreach arrival $input_arrivals {
    if {$arrival < $output_arrival} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set delay 0.0
  if {$latest > -inf && $output_arrival < inf} {
    set delay [expr {$output_arrival - $latest}]
  }
  list $setup $hold $delay
}

# Swap a cell in place
proc swap_to {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Read the routed database before fill
read_db $in_dir/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Extract the routed wires as sign-off does
# The wires are read ahead of the constraints, so that the port budgets take
# their reference register from the extracted tree, as in sign-off.
source flow/extraction.tcl
write_def $out_dir/routed.def
extract_routes $out_dir/routed.def $out_dir/$design.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/$design.spef
}

# Read both modes
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Give shift its own scenes
# corners.tcl times one mode at the slow and fast corners, so shift gets two
# more scenes on the same libraries and wires.
read_spef -name routed $out_dir/$design.spef
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set file [get_property $library filename]
  if {[string match *_SS_* $file]} {
    lappend slow_libraries $file
  } elseif {[string match *_FF_* $file]} {
    lappend fast_libraries $file
  }
}
set macro_libraries [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]
define_scene shift_slow -mode shift -liberty [concat $slow_libraries $macro_libraries] -spef routed
define_scene shift_fast -mode shift -liberty [concat $fast_libraries $macro_libraries] -spef routed
set slow_scenes {slow shift_slow}
set all_scenes {slow fast shift_slow shift_fast}
set clock_period [get_property [get_clocks clk] period]

# Report the start
set start_time [clock seconds]
report_slacks before
report_leakage before
set start_setup [worst_slack $slow_scenes max]
set start_hold [worst_slack $all_scenes min]
set start_limits [limit_violations]
set start_free_limits [free_scan_violations]
set setup_floor [expr {min($setup_margin, $start_setup)}]
set hold_floor [expr {min($hold_repair_margin, $start_hold)}]
puts [format "eco: floors setup %+.1f ps at the slow corner, hold %+.1f ps; %d slew, load and fanout violations, %d with scan_en free" \
  $setup_floor $hold_floor $start_limits $start_free_limits]

# Trace the scan_en buffer tree
set scan_tree {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
        && ![dict exists $scan_tree [$inst getName]]} {
      dict set scan_tree [$inst getName] 1
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

# Collect the cells that can go up in Vt
# Clock tree buffers and clock gates keep their Vt, so that the tree's
# insertion and skew stay as they were signed off. The scan_en tree keeps
# its Vt too, because this session cannot see its slew.
set candidates {}
set kept_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} continue
  set on_clock [string match ICG* $master_name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [dict exists $scan_tree [$inst getName]]} {
    incr kept_cells
    continue
  }
  if {[$inst isDoNotTouch]} continue
  set name [$inst getName]
  set start_vt($name) $vt
  set cell_vt($name) $vt
  set cell_base($name) $base
  set tries($name) 0
  lappend candidates $name
}
puts "eco: [llength $candidates] SLVT and LVT cells can go up in Vt; $kept_cells on the clock and scan_en trees keep theirs"

# Swap in rounds
# Each round ranks the cells by the worst setup slack through them in both
# modes at the slow corner against the delay that the swap adds, swaps a
# batch, times it again and takes back the swaps that broke a floor.
set round 0
set stop_reason "no cell is left below RVT"
while {[llength $candidates]} {
  if {$round >= $round_limit} {
    set stop_reason "the round limit of $round_limit was reached with [llength $candidates] candidates left"
    break
  }
  incr round
  set eligible {}
  set batch {}
  set remaining {}
  foreach name $candidates {
    set vt $cell_vt($name)
    set pins [cell_pins $name]
    lassign [cell_timing $pins] setup hold delay
    set growth [expr {$step_growth($vt) * $delay}]
    set budget [expr {$setup - $setup_floor}]
    if {$budget <= $growth} {
      lappend remaining $name
      continue
    }
    set share 1.0
    if {$setup < inf} {
      set path_delay [expr {max($clock_period - $setup, $delay, 1.0)}]
      set share [expr {$budget / ($step_growth($vt) * $path_delay)}]
    }
    lappend eligible [list $name $setup $share]
  }
  set sample [expr {[llength $eligible] > $sample_least}]
  foreach item $eligible {
    lassign $item name setup share
    if {$sample && $share < 1 && rand() >= $round_share * $share} {
      lappend remaining $name
      continue
    }
    set setup_before($name) $setup
    lappend batch $name
  }
  if {![llength $eligible]} {
    set stop_reason "no cell below RVT has setup slack over the floor for its swap"
    break
  }
  if {![llength $batch]} {
    set candidates $remaining
    continue
  }

  # Swap the batch
  foreach name $batch {
    set vt $cell_vt($name)
    swap_to $name $cell_base($name)$next_vt($vt)
  }

  # Take back swaps that broke setup, hold or a limit
  set undone 0
  set kept {}
  foreach name $batch {
    lassign [cell_timing [cell_pins $name]] setup hold delay
    if {$setup < $setup_floor || $hold < $hold_floor} {
      swap_to $name $cell_base($name)$cell_vt($name)
      incr tries($name)
      incr undone
      if {$tries($name) < $tries_limit} {
        lappend remaining $name
      }
    } else {
      lappend kept $name
    }
  }

  # Take back the tightest swaps while a floor is still broken
  # A swapped cell also slows the slew at the inputs that it drives, which
  # reaches paths that it is not on, so swaps are taken back a quarter at a
  # time from the least slack up.
  set ranked [lsort -real -index 0 [lmap name $kept {list $setup_before($name) $name}]]
  set kept [lmap pair $ranked {lindex $pair 1}]
  while {[llength $kept]} {
    set setup [worst_slack $slow_scenes max]
    set hold [worst_slack $all_scenes min]
    if {$setup >= $setup_floor && $hold >= $hold_floor && [limit_violations] <= $start_limits} break
    set chunk [expr {max(1, [llength $kept] / 4)}]
    foreach name [lrange $kept 0 [expr {$chunk - 1}]] {
      swap_to $name $cell_base($name)$cell_vt($name)
      incr tries($name)
      incr undone
      if {$tries($name) < $tries_limit} {
        lappend remaining $name
      }
    }
    set kept [lrange $kept $chunk end]
  }

  # Move the kept cells on by one step
  foreach name $kept {
    set cell_vt($name) $next_vt($cell_vt($name))
    if {$cell_vt($name) ne "R"} {
      lappend remaining $name
    }
  }
  set candidates $remaining
  puts [format "eco: round %d swapped %d of %d, took back %d; setup %+.1f ps, hold %+.1f ps (%d s)" \
    $round [llength $kept] [llength $batch] $undone [worst_slack $slow_scenes max] \
    [worst_slack $all_scenes min] [expr {[clock seconds] - $start_time}]]
}
puts "eco: stopped after $round rounds: $stop_reason"

# Count the swaps by kind
array set kinds {}
set swap_file [open $out_dir/swaps.rpt w]
foreach name [array names start_vt] {
  if {$cell_vt($name) ne $start_vt($name)} {
    set kind "$start_vt($name) to $cell_vt($name)"
    incr kinds($kind)
    puts $swap_file "$name $cell_base($name)$start_vt($name) $cell_base($name)$cell_vt($name)"
  }
}
close $swap_file
foreach kind {{SL to L} {SL to R} {L to R}} {
  set count [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}]
  puts "eco: swapped [string map {SL SLVT L LVT R RVT} $kind]: $count cells"
}

# Name the paths that stop further swaps
# Endpoints within 5 ps of the floor are grouped by register, with bit
# indices folded.
puts "eco: [llength $candidates] cells left below RVT for want of slack"
with_output_to_variable ends {
  report_checks -path_delay max -scenes $slow_scenes -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_floor + 5}] -format end
}
array set held {}
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)/(D|SI|SE)\s} $line -> register pin]} {
    regsub -all {\[\d+\]} $register {[*]} group
    regsub {\$_.*$} $group {} group
    incr held($group)
  }
}
foreach pair [lrange [lsort -integer -decreasing -index 1 [lmap {group count} [array get held] {list $group $count}]] 0 11] {
  puts "eco: held by [lindex $pair 0] ([lindex $pair 1] endpoints)"
}

# Report the swapped design
report_slacks after
report_leakage after
set free_limits [free_scan_violations]
puts "eco: $free_limits slew, load and fanout violations with scan_en free"
if {$free_limits > $start_free_limits} {
  error "eco: the swaps added [expr {$free_limits - $start_free_limits}] violations with scan_en free"
}

# Fill every row again
# The routed database had no fill, so the flow's own filler step runs on the
# swapped cells and each row takes filler of its cells' Vt.
set taps [count_cells TAPCELL*]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
if {[count_cells TAPCELL*] != $taps} {
  error "eco: tap cells went from $taps to [count_cells TAPCELL*]"
}
check_placement -verbose
global_connect

# Save the ECO views
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $out_dir/$design.v
puts "eco: $taps taps, [count_cells FILLER*] fill cells, [llength [$block getInsts]] cells"

# Extract the filled database and report timing at both corners
# Shift keeps the first extraction, because neither the swaps nor the fill
# touch a wire.
extract_routes $out_dir/$design.def $out_dir/$design.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/$design.spef
}
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach scene $all_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format summary -digits 1 >> $report
}
report_checks -path_delay max -scenes $slow_scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
report_slacks final
puts "eco: saved $out_dir/$design.odb, .def, .v and .spef in [expr {[clock seconds] - $start_time}] s"
