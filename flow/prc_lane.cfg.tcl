source [file join [file dirname [file normalize [info script]]] grade.tcl]
set design prc_lane
set rtl_files [concat \
    rtl/prc_pkg.sv \
    [lsort [glob -nocomplain rtl/common/*.sv]] \
    [lsort [glob -nocomplain rtl/lane/*.sv]]]
set macros [list RM_IHPSG13_2P_512x32_c2_bm_bist]
set clock_ports {clk_dsp clk_sym clk_upd}

# floorplan
# The core holds the placed cells of the first run, 5% more for the clock tree and
# routing repairs, and the macro at 52% utilization and 1.6:1.
set core_width 784.0
set core_height 1254.0
# The 200 MHz grade's core holds its own routed cells of the first run at 5.0 ns (371,491
# um2, on release 1.3's outline) and the macro at 52% and 1.6:1.
if {$grade == 200} {
    set core_width 791.0
    set core_height 1266.3
}
set core_margin 5.0
set macro_halo 20.0
set macro_orientation R0

# pins, west to east along the south edge
set pin_layer Metal4
set pin_pitch 2.88
set pin_group_gap 14.4
set pin_groups {
    rot   {rot_phase[*]}
    tap   {tap_we tap_addr[*] tap_data[*] tap_swap tap_swap_done}
    bc    {bc_first bc_cap bc_frame bc_valid bc_data[*]}
    test  {scan_in[*] scan_en test_mode}
    clock {rst_n clk_upd clk_dsp clk_sym}
    scan  {scan_out[*]}
    cap   {cap_re cap_clear cap_closed cap_addr[*] cap_rdata[*]}
    out   {out_valid out_frame out_i[*] out_q[*]}
}
set clock_pin_gap 9.6

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 37.8
set top_strap_offset 10.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
set grid_halo 2.0

# scan
set scan_chains 6
set scan_chain_limit 500
set scan_domain_order {clk_dsp clk_upd clk_sym}
set scan_band_height 30.0
# Each chain starts and ends near its pins, whose port budget leaves the lane 1.59 ns.
set scan_start_at_pin 1

# spare cells
# Sixteen groups on a 4 x 4 grid over the standard-cell area south of the capture
# macro's keep-out, one at the centre of each grid cell. The spare flops take the clock
# of most registers near their group.
set spare_rule {lane_grid 4 4}
set spare_diodes 0
set spare_extra_diodes {}
set spare_domains {clk_dsp clk_sym clk_upd}
set spare_clock_roots {}

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.62
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_margin 0.0
# At 200 MHz the lane's scan ports keep 1.1 ns of the cycle. Chain 5 starts at a
# shadow-bank register behind its clock gate; placed anew with the spare pool, its scan
# input took a hold cell and missed setup by 0.006 ns at sign-off while repair aimed
# 0.1 ns above zero, so it aims 0.2 ns there.
if {$grade == 200} {
    set setup_margin 0.2
}
set report_paths 5
# The 170 MHz lane routed at 52.99% of its core with no spares, so it gives up cell size
# where its paths have slack. The 200 MHz lane has room for its pool.
set area_recovery [expr {$grade == 170}]

# timing modes from the clock tree on
set main_mode func
set mode_constraints {shift constraints/prc_lane_shift.sdc}

# clock tree
# The three trees are built apart and then delayed at their roots, and at the macro's
# clock pins, to the latest mean insertion, so that the lane's crossings and the top's
# trunk see one insertion delay for all three.
set clock_max_skew 0.2
set clock_balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_balance_tolerance 0.04
set hold_margin 0.1
# A lane's clk_upd and clk_dsp pins reach it at the top over separate branches of the
# top's tree, whose skew and derated delays the lane's own timing does not see, so hold
# repair assumes more uncertainty on transfers into clk_dsp than the constraints' 0.05
# ns. Under 0.2 ns each of the 600 shadow-to-active tap transfers (clk_upd to clk_dsp)
# took a hold cell, about 10,000 um2 that the 170 MHz lane needs for its spare pool, so
# that grade assumes 0.1 ns there, which left those transfers +0.037 ns of hold in the
# top's flat timing at the fast corner. The 200 MHz lane keeps 0.2 ns.
set hold_pin_allowance [list \
    clk_upd clk_dsp [expr {$grade == 170 ? 0.1 : 0.2}] \
    clk_sym clk_dsp 0.2]

# routing
set antenna_margin 30
