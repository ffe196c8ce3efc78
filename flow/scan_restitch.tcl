# Scan chain order by clock leaf

# Chains are stitched by location before the clock tree exists, so about two
# hops in five joined flops on different leaves. Such a hop sees the skew and
# the derated, unshared part of both leaves, and took a hold buffer in half of
# the cases. Each chain keeps its flops and its lockup latches, and within each
# run of flops between latches or ports the flops of one leaf now follow each
# other. Leaves keep the order in which the chain first reached them.
set block [ord::get_db_block]

proc scan_element {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DLL* $master]}]
}

proc scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [$inst findITerm SI]
  } elseif {[string match DLL* $master]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm A]
}

# The cell that drives a scan_out port ends its chain: the scan output
# buffer, or the port's buffer where repair has taken out the one in front.
proc scan_port_driver {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Find the element in front of each flop, latch and chain end
# Buffers that repair put on a scan net are passed through.
set previous [dict create]
foreach inst [$block getInsts] {
  if {![scan_element $inst] && ![scan_port_driver $inst]} continue
  set net [[scan_input $inst] getNet]
  set driver port
  while {$net ne "NULL"} {
    set found NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set found [$pin getInst]
      }
    }
    if {$found eq "NULL" || [scan_element $found]} {
      if {$found ne "NULL"} {
        set driver $found
      }
      break
    }
    set net [[lindex [lmap pin [$found getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  dict set previous $inst $driver
}

# Follow each chain from its port
set next [dict create]
set starts {}
dict for {inst driver} $previous {
  if {$driver eq "port"} {
    lappend starts $inst
  } else {
    dict set next $driver $inst
  }
}

# Cut each chain into runs of flops
set runs {}
foreach start $starts {
  set run {}
  set inst $start
  while {1} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend run $inst
    } else {
      if {[llength $run]} { lappend runs [list $run [scan_input $inst]] }
      set run {}
    }
    if {![dict exists $next $inst]} break
    set inst [dict get $next $inst]
  }
  if {[llength $run]} {
    error "scan: the chain from [$start getName] ends at a flop, not at a scan output"
  }
}

# Reorder each run by leaf and stitch it again
# The run's first SI net stays, and the latch or buffer that the run feeds
# moves to the new last flop.
set moved 0
foreach item $runs {
  lassign $item run run_output
  set leaves {}
  set members [dict create]
  foreach inst $run {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $members $leaf]
  }
  if {$order eq $run} continue

  # Link the flops in the new order
  set input_net [[[lindex $run 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $input_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $run_output disconnect
  $run_output connect $net
  incr moved
}
puts "scan: [llength $runs] runs of flops, $moved reordered by clock leaf"

# Remove buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "scan: $removed buffers without a load removed"
