# Nephrite-PE extraction of the routes, in OpenROAD
#
# Run by flow/extraction.tcl: openroad reads the routed DEF and writes its
# SPEF as sign-off extracts, with the kit's via resistances on the cut layers.

source flow/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# Read technology, cells and the routes
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $def_file

# Give each via layer its resistance
# The technology LEF leaves the cut layers at 0 ohm; the kit's wire file gives
# the vias' values in kohm.
set rc_file [open $platform_dir/setRC.tcl]
set via_layers 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr via_layers
  }
}
close $rc_file
if {$via_layers == 0} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}

# Extract with the first model of the rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: $via_layers via layers, wrote $spef_file"
