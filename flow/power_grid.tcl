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
# M7 straps lie under the M9 straps, centred, at the widest M7 width that the
# kit's rules allow (0.544 um; the deck's maximum is 0.64 um).
set m7_offset [expr {$mesh_pitch / 4 + ($mesh_width - $m7_strap_width) / 2}]
set m7_spacing [expr {$mesh_width + $mesh_spacing - $m7_strap_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $mesh_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

# Vias between layers
# Each layer joins the next one up. A stack from M6 straight to M9 would
# leave M7 landings as wide as an M9 strap (over the 0.64 um maximum), so
# the M7 straps carry the current from M6 to M8. The via arrays from M6 to
# M7 and from M8 to M9 get wider cut pitches, because the default arrays
# put V6 cuts 34 nm apart (the rule wants 45 nm) and break the M8 to M9
# stream-out.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
