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

# core grid with its pins on TopMetal2
# TopMetal1 straps feed the band's rails, and TopMetal2 straps run across the whole
# block, over the lanes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset $supply_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# The TopMetal2 straps cross each lane's TopMetal1 supply pins, so the lane grid only
# places the vias between them.
define_pdn_grid -name lanes -macro -cells $blocks -halo $grid_halo -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# memories
# Metal5 straps cross the macros' upright Metal4 supply pins, which the core grid never reaches.
define_pdn_grid -name memories -macro -cells $macros -halo $grid_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
run_hook pdn_post
save_stage pdn
