set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

proc sram_views {name} {
    global sram_dir
    return [dict create \
        lef $sram_dir/lef/$name.lef \
        slow $sram_dir/lib/${name}_slow_1p08V_125C.lib \
        typ $sram_dir/lib/${name}_typ_1p20V_25C.lib \
        fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib \
        gds $sram_dir/gds/$name.gds]
}

set site CoreSite
set row_height 3.78
set site_width 0.48

# cell classes
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use_cells [concat $dont_use_cells sg13g2_sdf*]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_cell sg13g2_buf_2
set fanout_limit 8
set lockup_latch sg13g2_dllrq_1
set scan_equivalents {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# tracks on the cells' own grid
# The platform's Metal1 to Metal5 tracks miss the cells' pin grid. Routing on these
# pitches took a third of the time.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# routing and layout
# Decap cells are left out of the fill because they break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layout_tech $platform_dir/sg13g2.lyt
# The kit's own SRAM layouts hold their bit-cell kits as empty cells.
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*}

# spare cells
# A spare group's combinational cells, by kind: two inverters, two nand2, two nor2, an
# xor2, a mux2, an a21oi and a buf_4, beside a scan flop with asynchronous reset of the
# type the design's flops take after the scan swap, and three tie cells.
set spare_group_cells {
    inv   sg13g2_inv_1   2
    nand2 sg13g2_nand2_1 2
    nor2  sg13g2_nor2_1  2
    xor2  sg13g2_xor2_1  1
    mux2  sg13g2_mux2_1  1
    a21oi sg13g2_a21oi_1 1
    buf4  sg13g2_buf_4   1
}
set spare_flop sg13g2_sdfrbpq_1
# a group's cells stand on rows within this distance of its point, in um
set spare_reach 40.0
# registers whose clocks choose a spare flop's clock
set spare_domain_sample 16
