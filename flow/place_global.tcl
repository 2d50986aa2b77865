source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook place_global_pre

global_placement -timing_driven -density $place_density

source $flow_dir/spares.tcl
insert_spares
source $flow_dir/scan_stitch.tcl
global_connect
global_placement -incremental -density $place_density

file mkdir $results/reports
check_supplies
check_constraints $results/reports/place_global_constraints.rpt
run_hook place_global_post
save_stage place_global
