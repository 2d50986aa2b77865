source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $results/synth.v
link_design $design
read_constraints
run_hook floorplan_pre

# die and core from the lane's outline
set lane_master [[ord::get_db] findMaster [lindex $blocks 0]]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_count [llength $lane_names]
set row_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set width [expr {$site_width * ceil(($row_width + 2 * $lane_margin) / $site_width)}]
set height [expr {$row_height * ceil($width / $core_aspect / $row_height)}]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
make_kit_tracks
puts [format "core %.2f x %.2f um, lane %.2f x %.2f um" $width $height $lane_width $lane_height]

source $flow_dir/macros_top.tcl
source $flow_dir/pins_top.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/regions_top.tcl

run_hook floorplan_post
report_design_area
file mkdir $results/reports
report_cell_counts $results/reports/floorplan_cells.rpt
save_stage floorplan
