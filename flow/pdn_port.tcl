# Partition power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) \
    -pitch $strap_pitch($layer) -offset $strap_offset($layer) \
    -spacing [expr {$strap_pitch($layer) / 2.0 - $strap_width($layer)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macro supply bars
define_pdn_grid -name macros -macro -cells [join $macro_masters |] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build and check the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
