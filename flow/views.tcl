# Nephrite-PE hand-off views

source flow/settings.tcl
set in_dir $::env(VIEW_SOURCE)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# Pick the corner and mode
# Each corner's timing view comes from a session with only that corner's
# libraries, because with several corners loaded the fast view takes the slow
# clock-to-output delays and hides hold misses at the integrator's level.
set view_corner $::env(VIEW_CORNER)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
array set suffix_of {slow SS typical TT fast FF}
if {![info exists suffix_of($view_corner)]} {
  error "views: VIEW_CORNER is $view_corner, not slow, typical or fast"
}
if {$view_mode ni {func shift}} {
  error "views: VIEW_MODE is $view_mode, not func or shift"
}
set suffix $suffix_of($view_corner)
set spef $out_dir/$design.spef
puts "views: $view_corner corner, $view_mode mode, from $in_dir"

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read this corner's timing alone
# The macros have only a typical view, which stands at every corner under the
# SDC's doubled derate.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Read the layout
read_db $in_dir/$design.odb

# Extract the parasitics once
# The slow functional session extracts as sign-off does, and the other
# sessions read its SPEF. The kit has one set of wire values, so one SPEF
# serves every corner.
if {$view_corner eq "slow" && $view_mode eq "func"} {
  source flow/extraction.tcl
  extract_routes $in_dir/$design.def $spef
  puts "views: wrote $spef"
}
read_spef $spef
set ::clock_tree_built 1

# Write the shift-mode constraints
# This session writes nothing else, because the two modes' constraints can't
# share one session.
if {$view_mode eq "shift"} {
  read_sdc constraints/nephrite_pe.shift.sdc
  write_sdc -no_timestamp $out_dir/$design.shift.sdc
  puts "views: wrote $out_dir/$design.shift.sdc"
  exit
}

# Drop the driving cells from the functional SDC
# A driving cell on the clock ports would be counted into every arc of the
# timing view, so the integrator's own drivers take their place.
set sdc_in [open $func_sdc r]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "views: no set_driving_cell line in $func_sdc, so the SDC is not the one this script expects"
}
set view_sdc $out_dir/$design.view_$view_corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the timing view
set view_lib $out_dir/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner $view_lib
puts "views: wrote $view_lib without $dropped driving-cell lines"

# Write the clock arrival beside it
# Port budgets count from the mean clock arrival at the registers, which a
# timing view does not carry. The arrival at the register nearest the mean is
# written early and late, from the same session and clock ports as the view,
# so that budgets can be set against it. Both clocks rise at 0.
set arrival_file $out_dir/${design}_${view_corner}_arrival.tcl
set arrival_out [open $arrival_file w]
puts $arrival_out "# $design clock arrival at the $view_corner corner, in ps from the clock port"
foreach clock {clk cfg_clk} {
  set options [at_mean_arrival $clock]
  set reference [lindex $options [expr {[lsearch $options -reference_pin] + 1}]]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  puts $arrival_out [format "set clock_arrival(%s) {early %.2f late %.2f mean %.2f}" \
    $clock $early $late [mean_clock_arrival $clock]]
  puts [format "views: %s arrives at %.2f early and %.2f late at %s" \
    $clock $early $late [get_full_name $reference]]
}
close $arrival_out

if {$view_corner eq "slow"} {
  # Write the abstract with supply pins
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # Write the netlist without fill and tap cells
  write_verilog -include_pwr_gnd -remove_cells [list $tap_cell FILLER* FILLERxp5*] $out_dir/$design.v

  # Write the functional constraints with their driving cells
  read_sdc $func_sdc
  write_sdc -no_timestamp $out_dir/$design.func.sdc
  puts "views: wrote $out_dir/$design.lef, .v and .func.sdc"
}
