# Nephrite-PE power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

# Vias between layers
# M6 and M8 run the same way, so the M6 straps join the mesh where M9 crosses
# them. The stacks through M7 and between M8 and M9 get wider cut pitches,
# because the default via arrays break the kit's cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
