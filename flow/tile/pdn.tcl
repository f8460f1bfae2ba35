# =============================================================================
# pdn.tcl : tile power grid, rails to M6 supply pins
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# The straps end at the core boundary, clear of the pins in the die margin.
# The M6 straps are the tile's supply pins, for the block grid above.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_stage
