# Scan hop report

# List every hop into a scan input with its clock leaves and hold slack
# A hop is the net from a flop, latch or port to the next flop's SI pin. Its
# skew is the capture clock's arrival minus the launch clock's, at the fast
# corner, where hold is decided.
proc report_scan_hops {report_file} {
  set block [ord::get_db_block]
  set out [open $report_file w]
  puts $out "flop\tdriver\tsame_leaf\tskew_ps\thold_slack_ps"
  set hops 0
  set cross 0
  set failing_same 0
  set failing_cross 0
  set skew_sum 0.0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set si [get_pins -of_objects [get_cells [string map {\\ \\\\} $name]] -filter "name == SI"]
    set slack [get_property $si slack_min]
    set capture_leaf [[$inst findITerm CLK] getNet]
    set capture_arrival [get_property [get_pins -of_objects [get_cells [string map {\\ \\\\} $name]] -filter "name == CLK"] arrival_min_rise]

    # Find the launching flop or latch, through hold buffers
    set net [[$inst findITerm SI] getNet]
    set driver NULL
    while {$net ne "NULL"} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master] || [string match DLL* $master]} break
      set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      set net [$input getNet]
    }
    incr hops
    if {$driver eq "NULL"} {
      puts $out [format "%s\tport\t-\t-\t%.1f" $name $slack]
      continue
    }
    set launch_pin [$driver findITerm CLK]
    set launch_leaf [$launch_pin getNet]
    set launch_arrival [get_property [get_pins -of_objects [get_cells [string map {\\ \\\\} [$driver getName]]] -filter "name == CLK"] arrival_min_rise]
    set skew [expr {$capture_arrival - $launch_arrival}]
    set same [expr {$launch_leaf eq $capture_leaf}]
    if {!$same} {
      incr cross
      set skew_sum [expr {$skew_sum + abs($skew)}]
    }
    if {$slack < 0} {
      if {$same} { incr failing_same } else { incr failing_cross }
    }
    puts $out [format "%s\t%s\t%d\t%.1f\t%.1f" $name [$driver getName] $same $skew $slack]
  }
  close $out
  puts [format "scan hops: %d hops, %d across clock leaves (mean |skew| %.1f ps), hold failing %d within a leaf, %d across" \
    $hops $cross [expr {$cross ? $skew_sum / $cross : 0}] $failing_same $failing_cross]
}
