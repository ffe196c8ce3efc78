# Lane regions
# Each lane's cells form a group held in a region of its own beyond a ring
# round the register-file band, which stays outside every region. The
# placer treats a region of any type as a fence (its area is closed to
# cells of no group), so every region is sized for the lane's routed cell
# area at the core's average density, and the cells that repair, hold
# fixing and the clock tree add later join their lane's group
# (flow/lane_groups.tcl).
#
# Arrangements:
#   flat   no regions
#   sides  lane 0 north between the microcode pairs, lane 1 west, lane 2
#          east, each of these two with a piece of the south-west or
#          south-east corner, and lane 3 south of the ring
#   facing lane 0 north and lane 3 south, the two sides of the band that
#          its read and write pins face; lanes 1 and 2 get no region
#   weighted  no regions; each lane's own nets weigh lane_net_weight times
#          as much as others in global placement

if {[info exists ::env(LANE_ARRANGEMENT)]} {
  set lane_arrangement $::env(LANE_ARRANGEMENT)
}
puts "floorplan: lane arrangement $lane_arrangement"
if {$lane_arrangement in {flat weighted}} {
  return
}
if {$lane_arrangement ni {sides facing}} {
  error "floorplan: unknown lane arrangement $lane_arrangement"
}

# Read each lane's cells
set lane_cells [dict create 0 {} 1 {} 2 {} 3 {}]
set labels [open $flow_dir/floorplan/lane_groups.tsv]
while {[gets $labels line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {![regexp {^(\S+)\t([0-3])$} $line -> name lane]} {
    error "floorplan: unreadable line in lane_groups.tsv: $line"
  }
  dict lappend lane_cells $lane $name
}
close $labels

# Find the band and its ring
set band_left inf
set band_bottom inf
set band_right -inf
set band_top -inf
foreach inst $regfile_macros {
  set box [$inst getBBox]
  set band_left [expr {min($band_left, [microns [$box xMin]])}]
  set band_bottom [expr {min($band_bottom, [microns [$box yMin]])}]
  set band_right [expr {max($band_right, [microns [$box xMax]])}]
  set band_top [expr {max($band_top, [microns [$box yMax]])}]
}
set ring_left [snap_down [expr {$band_left - $lane_ring_depth}] $core_left $site_width]
set ring_right [snap_up [expr {$band_right + $lane_ring_depth}] $core_left $site_width]
set ring_bottom [snap_down [expr {$band_bottom - $lane_ring_depth}] $core_bottom $row_height]
set ring_top [snap_up [expr {$band_top + $lane_ring_depth}] $core_bottom $row_height]
puts [format "floorplan: band %.2f %.2f %.2f %.2f, ring %.2f %.2f %.2f %.2f" \
  $band_left $band_bottom $band_right $band_top $ring_left $ring_bottom $ring_right $ring_top]

# Lay out the regions
set north_left [snap_up [expr {$core_left + $ucode_pair_width + $macro_halo}] $core_left $site_width]
set north_right [snap_down [expr {$core_right - $ucode_pair_width - $macro_halo}] $core_left $site_width]
set side_top [snap_down [expr {$ucode_bottom - $macro_halo}] $core_bottom $row_height]
set south_height [expr {$ring_bottom - $core_bottom}]
switch $lane_arrangement {
  sides {
    set north_top [snap_up [expr {$ring_top + $lane_region_area / ($north_right - $north_left)}] $core_bottom $row_height]
    set west_area [expr {($ring_left - $core_left) * ($side_top - $core_bottom)}]
    set corner [snap_up [expr {max(0.0, $lane_region_area - $west_area) / $south_height}] 0 $site_width]
    set east_area [expr {($core_right - $ring_right) * ($side_top - $core_bottom)}]
    set corner_east [snap_up [expr {max(0.0, $lane_region_area - $east_area) / $south_height}] 0 $site_width]
    set lane_boxes [dict create \
      0 [list [list $north_left $ring_top $north_right $north_top]] \
      1 [list [list $core_left $core_bottom $ring_left $side_top] \
              [list $ring_left $core_bottom [expr {$ring_left + $corner}] $ring_bottom]] \
      2 [list [list $ring_right $core_bottom $core_right $side_top] \
              [list [expr {$ring_right - $corner_east}] $core_bottom $ring_right $ring_bottom]] \
      3 [list [list [expr {$ring_left + $corner}] $core_bottom [expr {$ring_right - $corner_east}] $ring_bottom]]]
  }
  facing {
    set north_top [snap_up [expr {$ring_top + $lane_region_area / ($north_right - $north_left)}] $core_bottom $row_height]
    set south_bottom [snap_down [expr {$ring_bottom - $lane_region_area / ($ring_right - $ring_left)}] $core_bottom $row_height]
    set lane_boxes [dict create \
      0 [list [list $north_left $ring_top $north_right $north_top]] \
      3 [list [list $ring_left [expr {max($core_bottom, $south_bottom)}] $ring_right $ring_bottom]]]
  }
}

# Make the regions and their groups
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map [list "\\" ""] [$inst getName]] $inst
}
foreach lane [dict keys $lane_boxes] {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box [dict get $lane_boxes $lane] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region lane_$lane]
  set count 0
  foreach name [dict get $lane_cells $lane] {
    if {![dict exists $inst_by_name $name]} {
      error "floorplan: lane $lane cell $name is not in the netlist"
    }
    $group addInst [dict get $inst_by_name $name]
    incr count
  }
  puts [format "floorplan: region lane_%d %.0f um2 in %d boxes, %d cells" \
    $lane $area [llength [dict get $lane_boxes $lane]] $count]
}

# Record the cells that stand outside every region
set top_cells [open $flow_dir/floorplan/top_cells.txt w]
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL"} {
    puts $top_cells [$inst getName]
  }
}
close $top_cells
