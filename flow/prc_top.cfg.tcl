source [file join [file dirname [file normalize [info script]]] grade.tcl]
set design prc_top
set rtl_files [concat \
    rtl/prc_pkg.sv \
    [lsort [glob -nocomplain rtl/common/*.sv]] \
    rtl/lane/prc_lane.sv \
    [lsort [glob -nocomplain rtl/top/*.sv]]]
set macros [list RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist]
set clock_ports {clk_dsp clk_ring scan_clk}

# hardened lanes
set blocks [list prc_lane]
set block_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]

proc block_views {name} {
    global block_build
    set views $block_build/$name/views
    return [dict create \
        lef $views/$name.lef \
        slow $views/${name}_slow.lib \
        typ $views/${name}_typ.lib \
        fast $views/${name}_fast.lib \
        gds $block_build/$name/final.gds]
}

# The top is synthesized against the lane's timing budget, release 1.4's slow view of the
# grade's lane, so that a change in the lane's layout leaves the top's netlist as it was.
proc block_budget {name} {
    global grade_suffix
    return budgets/$name${grade_suffix}_slow.lib
}

# floorplan
# The core is four lane widths, three channels and two side margins wide, at 1.5:1.
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_channel 20.0
set lane_margin 20.0
set core_aspect 1.5
set core_margin 10.0
set macro_halo 20.0

set capture_names {u_in_cap0 u_in_cap1 u_in_cap2 u_in_cap3}
set capture_orientation MX
set capture_gap 40.0
set capture_guide_depth 60.0
set engine_memories {u_control.u_engine.u_tap_mem u_control.u_engine.u_est_mem}
set engine_memory_orientation R0
set engine_memory_gap 40.0

# placement guides in the band
# Each is a box in fractions of the band (x0 y0 x1 y1, from its south-west corner) and
# the instance patterns that it holds. The broadcast guide stops short of the band's
# upper edge, where the guide of div_sync_n's register stands: the detailed placer
# failed to legalize that register while the two guides overlapped.
set placement_guides {
    west      {0.0  0.36 0.16 1.0}  {u_input.* u_loop0.* u_loop1.* u_loop2.* u_loop3.*}
    east      {0.86 0.36 1.0  1.0}  {u_gather.*}
    broadcast {0.40 0.70 0.60 0.93} {u_serializer.* u_broadcast.*}
    clocks    {0.46 0.0  0.54 0.22} {u_clock_reset.*}
}

# registers at their output pins, each in a box of this size at the rows nearest its pin
set port_guides {
    div_sync_w {u_serializer.div_sync_w*}
    div_sync_e {u_serializer.div_sync_e*}
    div_sync_n {u_serializer.div_sync_n*}
}
set port_guide_size 40.0

# pins by edge
# Each entry gives the edge, where its groups are centred and the groups in order.
set pin_layers {west Metal3 east Metal3 north Metal4 south Metal4}
# 3.36 um is a whole number of tracks on both Metal3 and Metal4.
set pin_pitch 3.36
set pin_group_gap 13.44
set pin_sides {
    west  band    {sync {div_sync_w} in {in_valid in_frame in_i[*] in_q[*]} phase {ph_word[*]}}
    east  band    {sync {div_sync_e} out {out_valid out_frame out_i[*] out_q[*]}}
    north centre  {report {rpt_valid rpt_ready rpt_data[*]} sync {div_sync_n}}
    north ring    {ring {clk_ring rst_ring_n ring_in[*] ring_out[*]}}
    south centre  {scan {scan_in[*]} test {test_mode scan_en} clock {rst_n clk_dsp scan_clk} out {scan_out[*]}}
}
set centre_pin clk_dsp
set ring_channel {u_lane2 u_lane3}

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 37.8
set top_strap_offset 10.0
set supply_strap_width 5.0
set supply_strap_pitch 50.0
set supply_strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
set grid_halo 2.0

# scan
# The lanes' chains run straight from scan_in[0] to scan_in[23]. The top's own flops
# fill chains 24 to 28 and the ring node's flops chain 29.
set scan_chain_limit 500
set scan_groups {
    24 5 {clk_dsp clk_upd clk_sym}
    29 1 {clk_ring}
}
set scan_clock_roots {
    u_clock_reset.u_balance.u_cell  clk_dsp
    u_clock_reset.u_sym_mux.u_cell  clk_sym
    u_clock_reset.u_upd_mux.u_cell  clk_upd
    u_clock_reset.u_ring_mux.u_cell clk_ring
}
# spare cells
# Fifteen groups in the band, each named by the logic it serves: four in the gather's
# guide at the east, three in the guide of the input registers and phase loops at the
# west, one each at the register file, the engine and the ring control, two in the
# serializer's guide, one in the clocks' guide and two at the input captures. Each
# group holds two antenna diodes, since a change in metal alone cannot add one, and
# four more diodes stand beside the east output registers. The spare flops take the
# clock of most registers near their group, from its ungated root.
set spare_rule sites
set spare_sites {
    gather0 {region east 0.5 0.15}
    gather1 {region east 0.5 0.5}
    gather2 {region east 0.5 0.85}
    gather3 {region east 0.1 0.5}
    input0  {region west 0.5 0.15}
    input1  {region west 0.5 0.5}
    input2  {region west 0.5 0.85}
    regs0   {cells u_control.u_regs.*}
    engine0 {cells u_control.u_engine.*}
    ring0   {cells u_control.u_ring.*}
    serial0 {region broadcast 0.25 0.5}
    serial1 {region broadcast 0.75 0.5}
    clocks0 {region clocks 0.5 0.6}
    capture1 {cells u_in_cap1.*}
    capture2 {cells u_in_cap2.*}
}
set spare_diodes 2
set spare_extra_diodes {
    east {cells u_gather.out_*} 4
}
set spare_domains {clk_dsp clk_sym clk_upd}
set spare_clock_roots {
    u_clock_reset.u_balance.u_cell  clk_dsp
    u_clock_reset.u_sym_mux.u_cell  clk_sym
    u_clock_reset.u_upd_mux.u_cell  clk_upd
}

# The dividers are clocked at the root and drive only the bypass muxes, which shift
# mode deselects, so they stay plain flops.
set scan_kept_plain {u_clock_reset.sym_div* u_clock_reset.upd_div*}
set scan_band_height 30.0
# The chains' pins stand at the south centre, and the serpentine began chain 24 at the
# east edge and chain 28 at the west edge, 1.5 to 2.5 mm from their pins.
set scan_start_at_pin 1

# placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
set place_density 0.6
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Sign-off extracts the slow corner with 12% more capacitance than the flow's nominal
# rules, which cost the top's long paths 0.1 to 0.2 ns, so repair aims above zero.
set setup_margin 0.45
set max_wire_length 500.0
# Repeaters on long nets leave out the two smallest buffers. With the lanes' views
# timed on extracted wires, chains of buf_2 over a millimetre took 0.5 to 0.7 ns a stage
# at maximum RC and set the top's worst paths.
set repeater_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# percent of the library's slew limit kept in hand by electrical repair after placement
set slew_margin 60
# Sign-off's slow corner adds 12% to every capacitance, so electrical repair keeps 15% of
# the library's capacitance limit in hand. Without it a flop of the engine drove 324 fF
# against the 300 fF limit at sign-off.
set cap_margin 15
set report_paths 5

# timing modes from the clock tree on
set main_mode func
set mode_constraints {shift constraints/prc_top_shift.sdc}

# clock tree
# Every sink of the three synchronous clocks, the registers inside the lanes included,
# is clocked 4.4 to 5.1 ns after the clk_dsp pin. The root is delayed ahead of the
# dividers, the trees are built short and each site, the top's own tree and each
# lane's trunk, is then delayed to the target. The target sits above the middle of the
# window because flat timing reads the sinks up to 0.1 ns earlier than the flow.
set clock_max_skew 0.2
set clock_common_delay 2.2
set clock_insertion_target 4.8

# Each lane's clock pins are delayed to the target less the lane's own insertion. An
# offset was kept on clk_dsp while the lanes' active-bank gate took its enable from the
# clk_sym reset synchronizer at the lane's clk_dsp root; that crossing is gone.
set lane_pin_offsets {clk_dsp 0.0 clk_sym 0.0 clk_upd 0.0}
set clock_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_balance_tolerance 0.04
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_layer TopMetal1
set hold_margin 0.1

# routing
set antenna_margin 30

# 200 MHz grade
if {$grade == 200} {
    set setup_repair_after_wires 1
}
