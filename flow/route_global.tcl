source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

open_routing_stage cts
run_hook route_global_pre
add_test_modes

set reports $results/reports
file mkdir $reports

if {[llength $blocks] > 0} {
    source $flow_dir/diodes_top.tcl
}

# global route
# The congestion report is written only where gcell edges pass their adjusted capacity.
file delete $reports/route_global_congestion.rpt
global_route -congestion_report_file $reports/route_global_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair on routed wires
# At the top, the smallest buffers stay out and slews are held to a share of the limit
# again after setup repair, as after the clock tree. Without that, a NAND2 of the
# serializer's data select drove 1.3 mm at a slew of 2.1 ns, and sign-off's extraction
# read its path 0.48 ns later than the flow's.
global_route -start_incremental
if {[info exists repeater_dont_use]} {
    set_dont_use $repeater_dont_use
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
if {[info exists slew_margin]} {
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
}
setup_repair_after_wires
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies
check_antennas -report_file $reports/route_global_antennas.rpt

run_hook route_global_post
save_stage route_global
write_def $results/route_global.def

estimate_parasitics -global_routing
report_stage route_global
check_routing_constraints $reports/route_global_constraints.rpt
