source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $results/synth.v
link_design $design
read_constraints
run_hook floorplan_pre

# die and core
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set width [expr {$site_width * round($core_width / $site_width)}]
set height [expr {$row_height * round($core_height / $row_height)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
make_kit_tracks

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

run_hook floorplan_post
report_design_area
file mkdir $results/reports
report_cell_counts $results/reports/floorplan_cells.rpt
save_stage floorplan
