# Nephrite-PE hand-off views
#
# One session writes one corner's timing view, because with several corners
# loaded a timing model can take the slow corner's delays at the fast one and
# hide hold misses at the integrator's level. VIEW_CORNER picks the corner:
# slow (SS), typical (TT) or fast (FF). The slow session also writes the
# abstract LEF, the netlist with supply ports, the parasitics and the SDC.
#
# The timing view is written from the functional SDC without its
# set_driving_cell lines: the integrator's drivers take their place, and a
# driving cell here would be counted into every arc from an input.

source flow/settings.tcl
set in_dir $flow_dir/final
set out_dir $flow_dir/views
file mkdir $out_dir

set view_corner $::env(VIEW_CORNER)
array set suffix_of {slow SS typical TT fast FF}
if {![info exists suffix_of($view_corner)]} {
  error "views: VIEW_CORNER is $view_corner, not slow, typical or fast"
}
set suffix $suffix_of($view_corner)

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

# Read the final layout and its parasitics
read_db $in_dir/$design.odb
read_spef $flow_dir/detail_route/$design.spef

# The functional SDC without its driving cells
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
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Timing view of this corner
write_timing_model -library_name ${design}_$view_corner $out_dir/${design}_$view_corner.lib
puts "views: wrote $out_dir/${design}_$view_corner.lib from $dropped driving-cell lines dropped"

if {$view_corner eq "slow"} {
  # Physical view: pins, obstructions and supply pins
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  # Netlist without fill and tap cells, and with supply ports
  write_verilog -include_pwr_gnd -remove_cells [list $tap_cell FILLER* FILLERxp5*] $out_dir/$design.v
  # Constraints as the integrator reads them, with the driving cells
  read_sdc $func_sdc
  write_sdc -no_timestamp $out_dir/$design.sdc
  file copy -force $flow_dir/detail_route/$design.spef $out_dir/$design.spef
  puts "views: wrote $out_dir/$design.lef, .v, .sdc and .spef"
}
