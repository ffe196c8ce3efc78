# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect scan flops with their clocks
set clock_of [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [string map {\\ ""} [get_full_name $cell]] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    set name [string map {\\ ""} [$inst getName]]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "clk"}]
    lappend flops [list $inst $x $y $clock]
  }
}
set flop_count [llength $flops]
puts "scan: $flop_count flops, [llength [lsearch -all -index 3 $flops cfg_clk]] on cfg_clk"

# Cut the die into equal bands from west to east
# Each chain takes one band, which is cut again into columns that the chain
# runs north and south in turn, so it starts and ends at the south edge. It
# visits the flops of its minority clock as one group.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set band [lrange $by_x $first $last]
  set order {}
  for {set column 0} {$column < $scan_band_columns} {incr column} {
    set low [expr {$column * [llength $band] / $scan_band_columns}]
    set high [expr {($column + 1) * [llength $band] / $scan_band_columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $band $low $high]]
  }
  set majority [expr {[llength [lsearch -all -index 3 $order cfg_clk]] * 2 > [llength $order] ? "cfg_clk" : "clk"}]
  set grouped {}
  set minority {}
  foreach flop $order {
    if {[lindex $flop 3] eq $majority} {
      lappend grouped $flop
    } else {
      if {![llength $minority]} {
        lappend grouped MINORITY
      }
      lappend minority $flop
    }
  }
  set at [lsearch -exact $grouped MINORITY]
  if {$at >= 0} {
    set grouped [lreplace $grouped $at $at {*}$minority]
  }
  lappend chains $grouped
}

# Match chains to scan ports from west to east
proc ports_by_x {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend found [list $bterm [$box xMin]]
    }
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}
set scan_inputs [ports_by_x scan_in*]

# Pair each chain's output with the input of the same index
# The pin placer sets the south pins in no index order, so scan_out[i] must be
# found by name to end the chain that starts at scan_in[i].
set scan_outputs {}
foreach scan_in $scan_inputs {
  regexp {\[(\d+)\]} [$scan_in getName] -> chain_index
  lappend scan_outputs [$block findBTerm "scan_out\[$chain_index\]"]
}

# Link the flops of each chain
# A lockup latch, open while its clock is low, goes wherever the chain passes
# from one clock to the other. It holds each bit for half a cycle, so skew
# between the two clock trees cannot let the next flop take the new bit.
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_enable_buffer]
set latch_count 0
set index 0
foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
  set previous_net [$scan_in getNet]
  set previous_clock ""
  set previous_inst ""
  foreach flop $chain {
    lassign $flop inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latch_count]
      set latch_net [odb::dbNet_create $block scan_lockup_net_$latch_count]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latch_count
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Drive the scan output from the last flop
  # Synthesis left a constant on each scan output, behind a tie cell or a port
  # buffer. That driver goes, and so does a tie cell left with no load.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] {expr {[[$pin getMTerm] getIoType] eq "INPUT" ? [$pin getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
      }
      set tie [[lindex [$net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  lassign [center_of $previous_inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
set span 0
foreach chain $chains {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr span [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
}
puts "scan: [expr {$span / [$block getDbUnitsPerMicron]}] um from flop to flop over all chains"
puts "scan: $scan_chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]] flops, $latch_count lockup latches"

# Buffer scan_en
# The flops' SE pins are grouped along the chains, so each buffer drives
# neighbours, and each level of buffers is grouped again up to the port.
set loads {}
foreach chain $chains {
  foreach flop $chain {
    lappend loads [list [[lindex $flop 0] findITerm SE] [lindex $flop 1] [lindex $flop 2]]
  }
}
set scan_enable [$block findNet scan_en]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set next_loads {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set name scan_enable_${level}_[llength $next_loads]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_loads [list [$buffer findITerm A] $x $y]
  }
  set loads $next_loads
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}
puts "scan: scan_en tree of $level levels, [llength $loads] loads on the port"
