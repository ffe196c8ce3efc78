# Nephrite-PE views at two corners

source flow/settings.tcl

# Options of the layout tool
# The make include names a file with the options that the tool has beyond
# OpenROAD's, which leaves both lists empty under OpenROAD.
set tree_options {}
set route_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read slow and fast timing
# The macros have only a typical view, so it stands at both corners.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $mesh_resistance_m8
set_layer_rc -layer M9 -resistance $mesh_resistance_m9
