# Nephrite-PE floorplan

source flow/load.tcl
set out_dir $flow_dir/floorplan
file mkdir $out_dir

# Read the synthesized netlist
read_verilog $netlist
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the utilization
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $height_to_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $height_to_width / $row_height) * $row_height}]

# Keep the outline of RTL freeze
# The die was sized from the synthesis of the frozen RTL; later RTL changes
# keep it, and the floorplan reports the utilization they give.
if {[info exists frozen_core_size]} {
  puts [format "floorplan: the cells ask for a core of %.3f x %.3f um; the frozen core is kept" $core_width $core_height]
  lassign $frozen_core_size core_width core_height
  puts [format "floorplan: starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the macros
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc bank_of {inst} {
  regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
  return $bank
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the microcode store in the north corners
# Each corner holds one facing pair, the left macro mirrored so that both pin
# edges face the channel between them.
set ucode_macros [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} [macros_of fakeram_256x128]]
set ucode_master [[lindex $ucode_macros 0] getMaster]
set ucode_width [microns [$ucode_master getWidth]]
set ucode_height [microns [$ucode_master getHeight]]
set ucode_pair_width [expr {2 * $ucode_width + $pin_channel}]
set ucode_bottom [snap_down [expr {$core_top - $ucode_height}] $core_bottom $row_height]
set west_outer [snap_up $core_left $core_left $site_width]
set west_inner [snap_up [expr {$west_outer + $ucode_width + $pin_channel}] $core_left $site_width]
set east_outer [snap_down [expr {$core_right - $ucode_width}] $core_left $site_width]
set east_inner [snap_down [expr {$east_outer - $pin_channel - $ucode_width}] $core_left $site_width]
foreach inst $ucode_macros x [list $west_outer $west_inner $east_inner $east_outer] orientation {MY R0 MY R0} {
  place_at $inst $x $ucode_bottom $orientation
}

# Place the register file at the centre
# Copy A's row stands over copy B's row, bank k of A above bank k of B. The
# block moves down where the microcode corners would reach it.
set regfile_macros [macros_of fakeregfile_128x64]
set regfile_master [[lindex $regfile_macros 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_pair_width [expr {2 * $regfile_width + $pin_channel}]
set regfile_block_width [expr {3 * $regfile_pair_width + 2 * $regfile_pair_gap}]
set regfile_block_height [expr {2 * $regfile_height + $regfile_row_gap}]
set regfile_left [snap_down [expr {($core_left + $core_right - $regfile_block_width) / 2}] $core_left $site_width]
set regfile_top [expr {($core_bottom + $core_top + $regfile_block_height) / 2}]
set regfile_top [expr {min($regfile_top, $ucode_bottom - $regfile_clearance)}]
set regfile_bottom [snap_down [expr {$regfile_top - $regfile_block_height}] $core_bottom $row_height]
set row_a [snap_up [expr {$regfile_bottom + $regfile_height + $regfile_row_gap}] $core_bottom $row_height]

# Put the register-file pins on M4 tracks
# The router finds no access to a macro pin that lies between M4 tracks. The
# pins and the tracks both sit 12 nm above multiples of the M4 pitch, so each
# row steps a whole row at a time until the macro's origin lies on a multiple
# of the pitch.
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
proc onto_tracks {y step} {
  while {round($y * $::dbu) % $::m4_pitch != 0} {
    set y [expr {$y + $step}]
  }
  return $y
}
set regfile_bottom [onto_tracks $regfile_bottom -$row_height]
set row_a [onto_tracks $row_a $row_height]

# Keep M5 tracks off the register-file pins
# Where an M5 track crossed a pin column, the router left 300 to 2,200
# violations along it, most of them M4 spacing to the macro's supply pins,
# which start 24 nm beyond the pins. Each macro steps away from its channel a
# site at a time until no M5 track crosses its pins.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set pin_low inf
set pin_high -inf
foreach mterm [$regfile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box xMin])}]
      set pin_high [expr {max($pin_high, [$box xMax])}]
    }
  }
}
proc clear_of_tracks {x orientation} {
  set step [expr {$orientation eq "MY" ? -$::site_width : $::site_width}]
  set width [$::regfile_master getWidth]
  while {1} {
    set origin [expr {round($x * $::dbu)}]
    if {$orientation eq "MY"} {
      set low [expr {$origin + $width - $::pin_high}]
      set high [expr {$origin + $width - $::pin_low}]
    } else {
      set low [expr {$origin + $::pin_low}]
      set high [expr {$origin + $::pin_high}]
    }
    set track [expr {int(ceil(double($low - $::m5_origin) / $::m5_pitch))}]
    if {$::m5_origin + $track * $::m5_pitch > $high} {
      return $x
    }
    set x [expr {$x + $step}]
  }
}

foreach inst $regfile_macros {
  set bank [bank_of $inst]
  set pair_left [snap_up [expr {$regfile_left + ($bank / 2) * ($regfile_pair_width + $regfile_pair_gap)}] $core_left $site_width]
  if {$bank % 2 == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [snap_up [expr {$pair_left + $regfile_width + $pin_channel}] $core_left $site_width]
    set orientation R0
  }
  set x [clear_of_tracks $x $orientation]
  set y [expr {[string match *u_copy_a* [$inst getName]] ? $row_a : $regfile_bottom}]
  place_at $inst $x $y $orientation
}
puts [format "floorplan: register file %.2f x %.2f um at (%.2f, %.2f)" \
  $regfile_block_width $regfile_block_height $regfile_left $regfile_bottom]

# Cut rows under macro halos and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put each macro clock gate beside its pin
source flow/macro_gates.tcl
place_macro_gates $macro_halo $macro_gate_search $macro_gate_cell

# Give each lane its region
source flow/lane_regions.tcl

# Assign pins to their edges
source flow/pins.tcl

# Build the power grid
source flow/power_grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Save the floorplan
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "floorplan: saved $out_dir/$design.odb"
