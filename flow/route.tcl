source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

open_routing_stage route_global
run_hook route_pre
add_test_modes

set reports $results/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# hold on extracted wires
# Short paths come out up to 0.09 ns faster on extracted wires than on the global routes,
# which is most of the hold margin, so hold is repaired once more here and the nets that
# this touches are routed again.
# Detailed routing can also take a net far beyond its global route: a 370 um net of the
# top's engine came out 1.37 mm long, over the capacitance limit at sign-off's maximum
# RC, so at the top electrical repair runs once more on the extracted wires.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -min
global_route -start_incremental
if {[info exists cap_margin]} {
    if {[info exists setup_repair_after_wires] && $setup_repair_after_wires} {
        set_dont_use $repeater_dont_use
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
setup_repair_after_wires
repair_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas on the final routes
# The hold repair reroutes nets after the antennas were repaired on the global routes,
# and sign-off also counts a macro pin's own metal: a net into the lane's memory passed
# the router's check at 192 and failed sign-off's at 226, against a limit of 200. The
# global route's margin is kept here too.
set antenna_repairs [repair_antennas $diode_cell -ratio_margin $antenna_margin]
puts "route: [llength $antenna_repairs] antenna repairs on the final routes"
if {[llength $antenna_repairs] > 0} {
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

# rule check of the finished route
drt::check_drc -output_file $reports/route_check.rpt -marker_name route_check
set violations [[[block] findMarkerCategory route_check] getMarkerCount]
set wiring_faults [check_wiring]
puts "route: $violations violations, $wiring_faults wiring faults"

if {$violations > 0 || $wiring_faults > 0} {
    fail "$violations routing violations and $wiring_faults wiring faults, see $reports/route_check.rpt"
}

run_hook route_post
save_stage route
write_def $results/route.def
report_cell_counts $reports/route_cells.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage route
