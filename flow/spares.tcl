# Spare cells

# Spare clusters stand on a grid over the core, each point tested against the
# macros, their halos and the channels between facing macros. Gate-only
# clusters stand at both ends of every register-file pin channel. Each cluster
# is written to $spare_map, and with SPARE_DRY_RUN set nothing is created.
proc spare_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_keepout_index {box keepouts} {
  set index 0
  foreach keepout $keepouts {
    if {[spare_boxes_overlap $box [lrange $keepout 1 end]]} {
      return $index
    }
    incr index
  }
  return -1
}

proc spare_keepout {box keepouts} {
  set index [spare_keepout_index $box $keepouts]
  return [expr {$index < 0 ? "" : [lindex $keepouts $index 0]}]
}

proc spare_nearer {x a b} {
  expr {abs($a - $x) < abs($b - $x) ? -1 : 1}
}

proc spare_cluster_width {rows} {
  set width 0
  foreach row $rows {
    set row_width 0
    foreach kind $row {
      incr row_width [[[ord::get_db] findMaster [dict get $::spare_masters $kind]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return $width
}

proc place_spares {spare_map} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set dry_run [info exists ::env(SPARE_DRY_RUN)]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo [expr {round($::macro_halo * $dbu)}]
  set channel_limit [expr {round(($::pin_channel + 2 * $::macro_halo) * $dbu)}]

  # Find the macros, their halos and the channels between them
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [string match fakeregfile* [[$inst getMaster] getName]]]
    }
  }
  set keepouts {}
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set kind [expr {[lindex $macro 5] ? "halo" : "microcode"}]
    lappend keepouts [list $kind [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set channels {}
  foreach left $macros {
    lassign $left left_name lx0 ly0 lx1 ly1 left_regfile
    foreach right $macros {
      lassign $right right_name rx0 ry0 rx1 ry1 right_regfile
      set gap [expr {$rx0 - $lx1}]
      set bottom [expr {max($ly0, $ry0)}]
      set top [expr {min($ly1, $ry1)}]
      if {$gap <= 0 || $gap > $channel_limit || $top <= $bottom} {
        continue
      }
      lappend keepouts [list channel $lx1 $bottom $rx0 $top]
      if {$left_regfile && $right_regfile && $gap >= 0.8 * $::pin_channel * $dbu} {
        lappend channels [list $lx1 $bottom $rx0 $top]
      }
    }
  }

  # Take config_port's own area from its registers
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match {u_config_port.*} [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set cfg_area [list [::tcl::mathfunc::min {*}$xs] [::tcl::mathfunc::min {*}$ys] \
    [::tcl::mathfunc::max {*}$xs] [::tcl::mathfunc::max {*}$ys]]

  # Size a cluster from its rows
  set rows_full {{flop flop} {inverter inverter inverter inverter buffer buffer xor xor high low}
    {nand nand nand nand nor nor nor nor aoi aoi oai oai}}
  set rows_small {{inverter inverter buffer buffer high low} {nand nand nor nor aoi oai}}

  # Choose the grid points
  lassign $::spare_grid columns rows
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]
  set clusters {}
  set dropped {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
      set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
      set width [spare_cluster_width $rows_full]
      set height [expr {[llength $rows_full] * $row_height}]
      set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      set hit [spare_keepout $box $keepouts]

      # Move a point off a microcode macro sideways
      # The microcode pin channels are 84 um deep and closed by the die edge,
      # so a point that falls on a microcode macro moves to the nearest free
      # place beside the macro's halo, within half a pitch, to keep those
      # channels' cells in reach. A point on the register file is dropped,
      # because the gate-only clusters at its channel ends serve it.
      if {$hit eq "microcode"} {
        set blocker [lindex $keepouts [spare_keepout_index $box $keepouts]]
        set moved {}
        foreach new_x [list [expr {[lindex $blocker 1] - $width / 2 - $site_width}] \
                           [expr {[lindex $blocker 3] + $width / 2 + $site_width}]] {
          set new_box [list [expr {$new_x - $width / 2}] [lindex $box 1] [expr {$new_x + $width / 2}] [lindex $box 3]]
          if {abs($new_x - $x) <= $pitch_x / 2 && [spare_keepout $new_box $keepouts] eq ""
              && [$core xMin] <= [lindex $new_box 0] && [lindex $new_box 2] <= [$core xMax]} {
            lappend moved $new_x
          }
        }
        if {[llength $moved]} {
          set x [lindex [lsort -command [list spare_nearer $x] $moved] 0]
          set hit ""
        }
      }
      if {$hit ne ""} {
        lappend dropped [list "g${column}_$row" $x $y $hit]
        continue
      }
      set clock [expr {[spare_boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $cfg_area] ? "cfg_clk" : "clk"}]
      lappend clusters [list "g${column}_$row" $x $y full $clock $rows_full]
    }
  }

  # Add gate-only clusters at the ends of the register-file pin channels
  # Channels of facing rows share the gap between the rows, so an end that
  # another channel's end already holds is not taken twice.
  set end_index 0
  set offset [expr {$halo + 2 * $row_height}]
  foreach channel [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach y [list [expr {$y0 - $offset}] [expr {$y1 + $offset}]] {
      set taken 0
      foreach cluster $clusters {
        if {[lindex $cluster 3] eq "small" && abs([lindex $cluster 1] - $x) < $halo && abs([lindex $cluster 2] - $y) < 4 * $offset} {
          set taken 1
        }
      }
      if {$taken} {
        continue
      }
      lappend clusters [list "e$end_index" $x $y small clk $rows_small]
      incr end_index
    }
  }

  # Write the map
  set map [open $spare_map w]
  puts $map "cluster\tx_um\ty_um\tkind\tclock\tgroup"
  set groups {}
  foreach cluster $clusters {
    lassign $cluster name x y kind clock
    set group ""
    foreach candidate [$block getGroups] {
      set region [$candidate getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          set group $candidate
        }
      }
    }
    lappend groups $group
    puts $map [format "%s\t%.3f\t%.3f\t%s\t%s\t%s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $kind $clock [expr {$group eq "" ? "-" : [$group getName]}]]
  }
  foreach drop $dropped {
    lassign $drop name x y hit
    puts $map [format "%s\t%.3f\t%.3f\tdropped\t%s\t-" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $hit]
  }
  close $map
  set full [llength [lsearch -all -index 3 $clusters full]]
  puts "spares: [llength $clusters] clusters, $full full and [expr {[llength $clusters] - $full}] gate-only,\
    [llength $dropped] grid points dropped, [llength [lsearch -all -index 4 $clusters cfg_clk]] on cfg_clk"
  if {$dry_run} {
    return
  }

  # Create the cells
  # NAND and AOI inputs go to the cluster's tie-high cell and the other logic
  # inputs to its tie-low cell, which splits the loads; outputs stay open. Each
  # flop takes its clock from the port net and its scan connections from the
  # chain stitching; it is left free of dont_touch, which the tree builder
  # refuses on a sink.
  set scan_enable [$block findNet scan_en]
  set cell_count 0
  foreach cluster $clusters group $groups {
    lassign $cluster name x y kind clock cluster_rows
    set low_net [odb::dbNet_create $block spare_${name}_low]
    set high_net [odb::dbNet_create $block spare_${name}_high]
    set clock_net [$block findNet $clock]
    set width [spare_cluster_width $cluster_rows]
    set row_y [expr {$core_y0 + (($y - $core_y0) / $row_height - [llength $cluster_rows] / 2) * $row_height}]
    set counts [dict create]
    foreach cluster_row $cluster_rows {
      set cell_x [expr {$core_x0 + (($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
      foreach cell_kind $cluster_row {
        dict incr counts $cell_kind
        set master [$db findMaster [dict get $::spare_masters $cell_kind]]
        set inst [odb::dbInst_create $block $master spare_${name}_${cell_kind}[dict get $counts $cell_kind]]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        if {$group ne ""} {
          $group addInst $inst
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {$cell_kind eq "low"} {
            $iterm connect $low_net
          } elseif {$cell_kind eq "high"} {
            $iterm connect $high_net
          } elseif {$cell_kind in {nand aoi} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $high_net
          } elseif {$cell_kind eq "flop"} {
            switch $pin {
              CLK { $iterm connect $clock_net }
              D { $iterm connect $low_net }
              SE { $iterm connect $scan_enable }
              QN { $iterm connect [odb::dbNet_create $block [$inst getName]_q] }
            }
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $low_net
          }
        }
        if {$cell_kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        incr cell_x [$master getWidth]
        incr cell_count
      }
      incr row_y $row_height
    }
  }
  puts "spares: created $cell_count cells"
}
