# Lane groups for added cells
# Buffers, hold cells, clock buffers and lockup latches that the steps add
# join no group, so each is given the group of the cells that it drives,
# or of its drivers where it drives none of known group, before the cells
# are legalized. A cell whose neighbours are split stays outside the
# regions. Cells of the synthesized netlist keep what the floorplan gave
# them.

proc read_top_cells {} {
  set ::lane_top_cells [dict create]
  set handle [open $::flow_dir/floorplan/top_cells.txt]
  while {[gets $handle name] >= 0} {
    dict set ::lane_top_cells $name 1
  }
  close $handle
}

proc lane_group_name {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[dict exists $::lane_top_cells [$inst getName]] || [dict exists $::lane_decided [$inst getName]]} {
    return top
  }
  return ""
}

proc lane_vote {inst outputs} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal] != $outputs} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$outputs && ![$other isInputSignal]} continue
      if {!$outputs && ![$other isOutputSignal]} continue
      set name [lane_group_name [$other getInst]]
      if {$name ne ""} {
        dict incr votes $name
      }
    }
    if {[llength [$net getBTerms]]} {
      dict incr votes top
    }
  }
  return $votes
}

proc lane_winner {votes} {
  set total 0
  dict for {name count} $votes {
    incr total $count
  }
  dict for {name count} $votes {
    if {2 * $count > $total} {
      return $name
    }
  }
  return top
}

proc join_lane_groups {stage} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} {
    return
  }
  if {![info exists ::lane_top_cells]} {
    read_top_cells
  }
  set ::lane_decided [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $::lane_top_cells [$inst getName]]} continue
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    lappend open $inst
  }
  set joined [dict create]
  set added [llength $open]
  for {set round 0} {$round < 20 && [llength $open]} {incr round} {
    set left {}
    set settled 0
    foreach inst $open {
      set votes [lane_vote $inst 1]
      if {![dict size $votes]} {
        set votes [lane_vote $inst 0]
      }
      if {![dict size $votes]} {
        lappend left $inst
        continue
      }
      set winner [lane_winner $votes]
      if {$winner eq "top"} {
        dict set ::lane_decided [$inst getName] 1
      } else {
        [$block findGroup $winner] addInst $inst
        dict incr joined $winner
      }
      incr settled
    }
    set open $left
    if {!$settled} break
  }
  foreach inst $open {
    dict set ::lane_decided [$inst getName] 1
  }
  set text ""
  foreach lane {0 1 2 3} {
    append text [format " lane_%d %d" $lane [expr {[dict exists $joined lane_$lane] ? [dict get $joined lane_$lane] : 0}]]
  }
  puts "lane groups: $stage: $added cells added since the floorplan not yet in a group;$text joined lanes"
}

# Weigh each lane's own nets
proc weight_lane_nets {weight} {
  set block [ord::get_db_block]
  set lane_of [dict create]
  set handle [open $::flow_dir/floorplan/lane_groups.tsv]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\t([0-3])$} $line -> name lane]} {
      dict set lane_of $name $lane
    }
  }
  close $handle
  set weighted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set lanes {}
    foreach iterm [$net getITerms] {
      set name [string map [list "\\" ""] [[$iterm getInst] getName]]
      if {![dict exists $lane_of $name]} {
        set lanes {}
        break
      }
      lappend lanes [dict get $lane_of $name]
    }
    if {[llength $lanes] > 1 && [llength [lsort -unique $lanes]] == 1} {
      $net setWeight $weight
      incr weighted
    }
  }
  puts "lane groups: $weighted nets inside one lane weigh $weight"
}
