# Nephrite-PE macro clock gates beside their pins
#
# Each macro clock pin is driven by a clock gate of its own. The gate is
# found from the pin's net, sized up to drive the pin, and placed on the
# nearest free site outside the macro's halo, on the pin's side, in the row
# nearest the pin. Sourced by the floorplan after the taps, so that the gates
# stay clear of them.

proc macro_gate_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
          lappend found [list $iterm $gate]
        }
      }
    }
  }
  return $found
}

proc site_is_free {block x y width height taken} {
  set right [expr {$x + $width}]
  set top [expr {$y + $height}]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $right <= [$box xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other $taken {
    lassign $other x0 y0 x1 y1
    if {$x < $x1 && $right > $x0 && $y < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

proc row_orientation {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

proc place_macro_gates {halo_um search_um gate_cell} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  if {$gate_master eq "NULL"} {
    error "macro gates: no cell $gate_cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set row_origin [[$row getBBox] yMin]
  set core_left [[$block getCoreArea] xMin]
  set halo [expr {round($halo_um * $dbu)}]
  set search [expr {round($search_um * $dbu)}]

  # Cells already placed
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set pairs [macro_gate_pins $block]
  if {[llength $pairs] == 0} {
    error "macro gates: no macro clock pin is driven by a clock gate"
  }
  foreach pair $pairs {
    lassign $pair iterm gate
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "macro gates: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    $gate swapMaster $gate_master
    set width [$gate_master getWidth]

    # Side of the pin
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set start [expr {[$macro_box xMin] - $halo - $width}]
      set step -$site_width
    } else {
      set start [expr {[$macro_box xMax] + $halo}]
      set step $site_width
    }
    set start [expr {$core_left + (($start - $core_left) / $site_width) * $site_width}]
    if {$step > 0 && $start < [$macro_box xMax] + $halo} {
      incr start $site_width
    }

    # Nearest free site, rows nearest the pin first
    set pin_row [expr {$row_origin + round(double($pin_y - $row_origin) / $row_height - 0.5) * $row_height}]
    set rows {}
    for {set k 0} {$k <= 40} {incr k} {
      lappend rows [expr {$pin_row + $k * $row_height}]
      if {$k} {
        lappend rows [expr {$pin_row - $k * $row_height}]
      }
    }
    set placed 0
    foreach y $rows {
      for {set x $start} {abs($x - $start) <= $search} {incr x $step} {
        if {[site_is_free $block $x $y $width $row_height $taken]} {
          $gate setOrient [row_orientation $block $y]
          $gate setLocation $x $y
          $gate setPlacementStatus FIRM
          lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    if {!$placed} {
      error "macro gates: no free site near [$macro getName]/[[$iterm getMTerm] getName]"
    }
    set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)) / double($dbu)}]
    puts [format "macro gates: %s beside %s/%s, %.2f um from the pin" [$gate getName] \
      [$macro getName] [[$iterm getMTerm] getName] $distance]
  }
  puts "macro gates: [llength $pairs] gates placed"
  return [llength $pairs]
}
