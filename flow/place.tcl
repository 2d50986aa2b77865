source [file join [file dirname [info script]] common.tcl]

open_stage place_global
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook place_pre

# electrical repair and legal sites
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on estimated wires
# Hold is left to the clock tree stage, since ideal clocks show no real hold.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

run_hook place_post
save_stage place
write_def $results/place.def
write_verilog $results/place.v

# reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_design_area > $reports/place_area.rpt
report_cell_counts $reports/place_cells.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 20 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_constraints $reports/place_constraints.rpt
report_checks -path_delay max -format end -group_path_count 1
