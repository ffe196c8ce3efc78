# Macro enable slack

# Read the settings from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

if {[catch {

set design_file [need_file [setting ENABLE_DESIGN]]
set spef_file [setting ENABLE_SPEF]
if {$spef_file ne "none"} {
  need_file $spef_file
}
set sdc_files [lmap file [setting ENABLE_SDC] { need_file $file }]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir [setting ENABLE_LIB_DIR $platform_dir/lib/NLDM]
set seq_lib_dir [setting ENABLE_SEQ_LIB_DIR $lib_dir]
set corner [setting ENABLE_CORNER SS]
set report_file [setting ENABLE_REPORT enable_slack.tsv]
set wanted_margin [setting ENABLE_MARGIN 65]
set enable_ports [setting ENABLE_PINS "ren_in wen_in ce_in we_in"]
set sdc_units [setting ENABLE_SDC_UNITS none]

# Read the libraries of one corner
# Sign-off reads the SEQ views from its own edited copies, so
# ENABLE_SEQ_LIB_DIR can point there to get the same clock gate arcs.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  read_liberty [need_file $seq_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
}
read_liberty [need_file $lib_dir/fakeregfile_128x64.lib]
read_liberty [need_file $lib_dir/fakeram_256x128.lib]
puts "enable-slack: read the $corner libraries"

# Read the routed design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  set lef_dir $platform_dir/lef
  read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [need_file $lef_dir/fakeregfile_128x64.lef]
  read_lef [need_file $lef_dir/fakeram_256x128.lef]
  read_def $design_file
}
puts "enable-slack: read $design_file"

# Read parasitics before and after the constraints
# The port budgets ask for the mean clock arrival while the SDC is read, and
# the timer keeps the reduced net models of that first reading, so the SPEF
# is read again afterwards, as sign-off does.
proc read_parasitics {file} {
  if {$file eq "none"} {
    return
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $spef_file
set ::clock_tree_built 1

# Give the units of a constraint file that does not set its own
# Sign-off's effective.sdc comes from write_sdc in ns and fF with no
# set_units line, while the cell libraries are in ps.
if {$sdc_units ne "none"} {
  set_cmd_units {*}$sdc_units
}
foreach file $sdc_files {
  read_sdc $file
}
set_cmd_units -time ps -capacitance fF
read_parasitics $spef_file
puts "enable-slack: read [llength $sdc_files] constraint file(s) and $spef_file"

# Time as sign-off does
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {![llength [all_clocks]]} {
  error "the constraints define no clock"
}

# Catch constraints read in the wrong time unit
# A period below 10 ps means an SDC in ns was read as ps. Generated clocks
# get their period only when the timing is first updated.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  set period [ps [$clock period]]
  puts "enable-slack: clock [get_name $clock] period $period ps"
  if {$period < 10} {
    error "clock [get_name $clock] has a period of $period ps; set ENABLE_SDC_UNITS for this SDC"
  }
}

# Apply the OCV derates of the functional constraints
# They are set again here so that a constraint file without them still
# gets sign-off's figures. The macros have only a typical view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# List the drivers that the SPEF leaves without parasitics
# ENABLE_SPEF=none times a small test design with no wire load at all.
proc unannotated_drivers {spef_file listing} {
  if {$spef_file eq "none"} {
    puts "enable-slack: no parasitics read"
    return {}
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set handle [open $listing w]
  puts $handle $text
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet $name]
      set driver ""
    } else {
      set driver [sta::find_pin $name]
      if {$driver eq "NULL"} {
        error "cannot find the unannotated driver $name"
      }
      set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $driver] NULL]
    }
    set loads 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        incr loads [expr {$pin ne $driver}]
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  puts "enable-slack: $count unannotated drivers, [llength $loaded] of them with a load, listed in $listing"
  return $loaded
}

# Fail where a driver with a load has no parasitics
set loaded_unannotated [unannotated_drivers $spef_file [file rootname $report_file].annotation.rpt]
if {[llength $loaded_unannotated]} {
  error "the SPEF leaves [llength $loaded_unannotated] loaded drivers without parasitics, first\
    [lrange $loaded_unannotated 0 4]"
}

# Find the macros and their clock and enable pins
proc lib_port_name {pin} {
  get_property $pin lib_pin_name
}

proc instance_pin {instance port} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[lib_port_name $pin] eq $port} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

proc setup_arcs {cell} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "setup" && [$arc_set from] ne "NULL"} {
      lappend arcs [list [[$arc_set from] bus_name] [[$arc_set to] bus_name]]
    }
  }
  return [lsort -unique $arcs]
}

set macros {}
foreach instance [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    lappend macros $instance
  }
}
if {![llength $macros]} {
  error "the design holds no macro"
}

# Trace a macro clock pin back through buffers to the cell that drives it
proc clock_driver {pin} {
  while {1} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[sta::pin_direction $other] eq "output" && ![$other is_top_level_port]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return $driver
    }
    set pin ""
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "combinational"} {
        set pin [instance_pin [$driver instance] [[$arc_set from] bus_name]]
      }
    }
    if {$pin eq ""} {
      return ""
    }
  }
}

# Name the checked enables of a clock gate
# A gate is a cell whose clock input both passes to the output and checks
# the setup of another input. Inputs held constant in this mode (SE) are
# left out.
proc gate_enables {driver} {
  set instance [$driver instance]
  set cell [$instance liberty_cell]
  set output [lib_port_name $driver]
  set clock_inputs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "combinational" && [[$arc_set to] bus_name] eq $output} {
      lappend clock_inputs [[$arc_set from] bus_name]
    }
  }
  set enables {}
  foreach arc [setup_arcs $cell] {
    lassign $arc clock data
    if {$clock ni $clock_inputs} {
      continue
    }
    set pin [instance_pin $instance $data]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend enables $pin
    }
  }
  return [lsort -unique $enables]
}

set endpoints {}
set gated_clocks 0
foreach instance $macros {
  set cell [$instance liberty_cell]
  set arcs [setup_arcs $cell]
  set clock_ports [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
  foreach arc $arcs {
    lassign $arc clock data
    if {$data in $enable_ports} {
      lappend endpoints [list macro [instance_pin $instance $data]]
    }
  }
  foreach port $clock_ports {
    set driver [clock_driver [instance_pin $instance $port]]
    if {$driver eq ""} {
      continue
    }
    foreach enable [gate_enables $driver] {
      incr gated_clocks
      lappend endpoints [list gate $enable [sta::get_full_name [instance_pin $instance $port]]]
    }
  }
}
puts "enable-slack: [llength $macros] macros, [expr {[llength $endpoints] - $gated_clocks}] macro enable pins,\
  $gated_clocks gate enable pins"
if {[llength $endpoints] == $gated_clocks} {
  error "no macro has a setup check on any of $enable_ports"
}

# Report the worst setup path to each enable
set report [open $report_file w]
puts $report [join {kind pin slack_ps arrival_ps required_ps slew_ps startpoint stages logic_stages margin clock_pin} \t]
set failures 0
set worst ""
set named [lmap entry $endpoints { linsert $entry 1 [sta::get_full_name [lindex $entry 1]] }]
foreach endpoint [lsort -index 1 -dictionary $named] {
  lassign $endpoint kind name pin clock_pin
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths] || [[lindex $paths 0] is_unconstrained]} {
    puts "enable-slack: $name has no constrained setup path"
    incr failures
    continue
  }
  set path_end [lindex $paths 0]
  set slack [$path_end slack]
  set startpoint [sta::get_full_name [get_property $path_end startpoint]]

  # Count the cells between the launching register and the pin
  set stages 0
  set logic_stages 0
  set points [get_property $path_end points]
  set previous [[get_property [lindex $points 0] pin] instance]
  foreach point $points {
    set point_pin [get_property $point pin]
    set instance [$point_pin instance]
    if {[$point_pin is_top_level_port] || $instance eq $previous || [sta::pin_direction $point_pin] ne "output"} {
      continue
    }
    set previous $instance
    set cell [$instance liberty_cell]
    incr stages
    if {!([$cell is_buffer] || [$cell is_inverter])} {
      incr logic_stages
    }
  }

  set margin [expr {[ps $slack] >= $wanted_margin ? "yes" : "no"}]
  puts $report [join [list $kind $name [ps $slack] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
    [format %.1f [get_property [$path_end pin] slew_max]] $startpoint $stages $logic_stages $margin $clock_pin] \t]
  puts [format "%-5s %-60s %8s ps  from %s" $kind $name [ps $slack] $startpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $report
puts "enable-slack: worst enable slack [ps $worst] ps, wanted $wanted_margin ps, table in $report_file"

# Report each macro clock pin against the registers
# The rising arrival at each macro clock pin and at its gate's clock pin, set
# beside the registers' mean, with the gate enable's hold slack and the worst
# hold slack at the macro's other inputs.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  list [ps [$early arrival]] [ps [$late arrival]]
}

set register_sum 0.0
set register_count 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lassign $arrival early late
  set register_sum [expr {$register_sum + ($early + $late) / 2.0}]
  incr register_count
}
if {!$register_count} {
  error "no register clock pin has a clock arrival"
}
set register_mean [expr {$register_sum / $register_count}]

proc worst_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths] || [[lindex $paths 0] is_unconstrained]} {
    return ""
  }
  ps [[lindex $paths 0] slack]
}

set clock_file "[file rootname $report_file]_clocks.tsv"
set clock_report [open $clock_file w]
puts $clock_report [join {macro_clock_pin early_ps late_ps from_mean_ps gate_clock_pin gate_late_ps gate_enable_hold_ps  input_hold_ps} \t]
set spread {}
set unclocked 0
foreach instance $macros {
  set cell [$instance liberty_cell]
  set clock_ports [lsort -unique [lmap arc [setup_arcs $cell] { lindex $arc 0 }]]
  set input_hold ""
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] ne "input" || [lib_port_name $pin] in $clock_ports} {
      continue
    }
    set hold [worst_hold $pin]
    if {$hold ne "" && ($input_hold eq "" || $hold < $input_hold)} {
      set input_hold $hold
    }
  }
  $pins finish
  foreach port $clock_ports {
    set pin [instance_pin $instance $port]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      puts "enable-slack: [sta::get_full_name $pin] has no clock arrival"
      incr unclocked
      continue
    }
    lassign $arrival early late
    set offset [format %.1f [expr {($early + $late) / 2.0 - $register_mean}]]
    lappend spread $offset
    set gate_pin ""
    set gate_late ""
    set gate_hold ""
    set driver [clock_driver $pin]
    if {$driver ne "" && [llength [gate_enables $driver]]} {
      set gate_instance [$driver instance]
      set gate_cell [$gate_instance liberty_cell]
      foreach arc_set [$gate_cell timing_arc_sets] {
        if {[$arc_set role] eq "combinational" && [[$arc_set to] bus_name] eq [lib_port_name $driver]} {
          set gate_pin [instance_pin $gate_instance [[$arc_set from] bus_name]]
        }
      }
      if {$gate_pin ne ""} {
        set gate_late [lindex [rise_arrival $gate_pin] 1]
        set gate_pin [sta::get_full_name $gate_pin]
      }
      set gate_hold [worst_hold [lindex [gate_enables $driver] 0]]
    }
    puts $clock_report [join [list [sta::get_full_name $pin] $early $late $offset $gate_pin $gate_late $gate_hold $input_hold] \t]
  }
}
close $clock_report
set spread [lsort -real $spread]
puts [format "enable-slack: registers' mean clock arrival %.1f ps; macro clock pins %+.1f to %+.1f ps from it, table in %s" \
  $register_mean [lindex $spread 0] [lindex $spread end] $clock_file]
if {$unclocked} {
  error "$unclocked macro clock pins have no clock arrival"
}
if {$failures} {
  error "$failures enable pins have no constrained setup path"
}

} message]} {
  puts "enable-slack: error: $message"
  exit 1
}
