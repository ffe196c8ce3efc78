# Nephrite-PE port timing from the Liberty views

set design nephrite_pe
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
set corner $::env(PORT_CORNER)
set report_file $views_dir/port_timing.rpt
set limits_files [expr {[info exists ::env(PORT_LIMITS)] ? $::env(PORT_LIMITS) \
  : "signoff/nephrite_pe.toml signoff/nephrite_pe.limits.toml"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Setup is judged at the slow corner and hold at the fast one
array set check_of {slow max fast min}
array set suffix_of {slow SS fast FF}
if {![info exists check_of($corner)]} {
  puts "port-timing: PORT_CORNER is $corner, not slow or fast"
  exit 1
}
set check $check_of($corner)
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# Port groups, and the clock of each port
set groups {
  operand {op_*}
  result {res_*}
  axi {s_axi_* irq}
  reset {rst_n cfg_rst_n}
  scan {scan_*}
}
set port_clocks {s_axi_* cfg_clk irq cfg_clk cfg_rst_n cfg_clk * clk}

proc clock_of {port} {
  foreach {pattern clock} $::port_clocks {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
}

# Read the port entries of the sign-off configuration
# The first functional entry whose name matches a port gives its budget,
# driver or load. The named entries match disjoint ports, so order matters
# only for the catch-all driver and load.
proc read_port_entries {files} {
  set entries {}
  foreach file $files {
    set handle [open $file r]
    set entry {}
    set in_port 0
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {[string match {\[*} $line]} {
        if {[dict exists $entry name]} {
          lappend entries $entry
        }
        set entry {}
        set in_port [expr {$line eq {[[timing.port]]}}]
        continue
      }
      if {$in_port && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
        dict set entry $key [string map {\" "" , " " \[ "" \] ""} $value]
      }
    }
    if {[dict exists $entry name]} {
      lappend entries $entry
    }
    close $handle
  }
  return $entries
}

proc first_entry {entries port key} {
  foreach entry $entries {
    if {![dict exists $entry $key] || ![string match [dict get $entry name] $port]} continue
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
    return [dict get $entry $key]
  }
  return ""
}

set entries [read_port_entries $limits_files]
puts "port-timing: [llength $entries] port entries from $limits_files"

# Read the block's view and the driver cells
set view_lib $views_dir/${design}_$corner.lib
set arrival_file $views_dir/${design}_${corner}_arrival.tcl
foreach file [list $view_lib $arrival_file] {
  if {![file exists $file]} {
    puts "port-timing: $file is missing, run make views"
    exit 1
  }
}
read_liberty $view_lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_$suffix_of($corner)_nldm_220122.lib.gz
source $arrival_file

# Write a wrapper with the block as its only cell
set block [get_lib_cells ${design}_$corner/$design]
set declarations {}
set connections {}
set ports {}
set iterator [$block liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set name [$port name]
  set range ""
  regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend connections ".$name\($name\)"
  lappend ports $name
}
$iterator finish
set wrapper $views_dir/${design}_ports.v
set handle [open $wrapper w]
puts $handle "module ${design}_ports ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_ports
set_cmd_units -time ps -capacitance fF

# Clocks at the block's clock pins
# The clocks are propagated, as at the integrator's level: with ideal clocks
# the timer also subtracts the view's clock tree delay, which the view's
# checks and arcs already hold.
create_clock -name clk -period 851 [get_ports clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]

# Clocks of the budgets
# Budgets count from the mean clock arrival at the registers, so they are set
# against virtual clocks that arrive when the block's register nearest the mean
# does, early and late.
create_clock -name clk_registers -period 851
create_clock -name cfg_clk_registers -period 1702 -waveform {0 851}
foreach clock {clk cfg_clk} {
  set_clock_latency -source -early [dict get $clock_arrival($clock) early] [get_clocks ${clock}_registers]
  set_clock_latency -source -late [dict get $clock_arrival($clock) late] [get_clocks ${clock}_registers]
}

# Clock margins
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The views' clock-to-output arcs are at nominal delay, while their input
# checks already hold the block's derates. The block's derates are applied
# here, as the integrator's SDC applies them to every cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Drivers and loads of the limits
# The clock ports keep no driving cell, like the views and their arrival files.
set driver [first_entry $entries * driver]
set load [first_entry $entries * load_ff]
set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
set_load $load [all_outputs]

# Set the budgets
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk}} continue
  set direction [get_property $port direction]
  set budget [first_entry $entries $name ${direction}_ns]
  if {[llength $budget] != 2} {
    lappend missing $name
    continue
  }
  lassign $budget least most
  set clock [clock_of $name]_registers
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  $command -clock $clock -min [expr {$least * 1000}] $port
  $command -clock $clock -max [expr {$most * 1000}] $port
}
if {[llength $missing]} {
  puts "port-timing: no budget for [llength $missing] ports: [lrange $missing 0 9]"
  exit 1
}

# Report the worst slack of each group
proc worst {args} {
  set ends [find_timing_paths {*}$args -path_delay $::check -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return $worst
}

set lines {}
lappend lines "Port timing of $view_lib, $check_name at the $corner corner"
lappend lines [format "%-8s %-7s %10s  %s" group ports "slack, ps" "worst endpoint"]
set failed {}
foreach {group patterns} $groups {
  foreach direction {input output} {
    set members [get_ports $patterns -filter "direction == $direction"]
    if {[llength $members] == 0} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set result [worst $side $members]
    if {$result eq ""} {
      lappend lines [format "%-8s %-7s %10s  %s" $group $direction missing "no timed path"]
      lappend failed "$group $direction"
      continue
    }
    lassign $result slack pin
    lappend lines [format "%-8s %-7s %10.2f  %s" $group $direction $slack $pin]
    if {$slack < 0} {
      lappend failed "$group $direction"
    }
  }
}

# Write and judge
set handle [open $report_file a]
puts $handle [join $lines "\n"]
puts $handle ""
close $handle
puts [join $lines "\n"]
if {[llength $failed]} {
  puts "port-timing: FAIL at the $corner corner: [join $failed {, }]"
  exit 1
}
puts "port-timing: every group meets $check_name at the $corner corner"
