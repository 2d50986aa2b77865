source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with its pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# Metal5 straps cross the macro's upright Metal4 supply pins, which the core grid never reaches.
define_pdn_grid -name macro -macro -cells [join $macros |] -halo $grid_halo -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
run_hook pdn_post
save_stage pdn
