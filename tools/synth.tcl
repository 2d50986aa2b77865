source flow/ihp-sg13g2.tcl
source flow/$::env(FLOW_LEVEL).cfg.tcl
set_thread_count $::env(FLOW_THREADS)
if {![info exists blocks]} {
    set blocks {}
}

# libraries, macros last
foreach lib $slow_libs {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get [sram_views $macro] slow]
}
foreach block $blocks {
    read_liberty [block_budget $block]
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach block $blocks {
    read_lef [dict get [block_views $block] lef]
}
set_dont_use $synth_dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# registers as written
# Registers keep their names and polarity so that the sign-off rtl check and the
# equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks stay instances, timed by their own views
set box_options {}
foreach block $blocks {
    lappend box_options -blackbox $block
}
read_rtl -top $design -include rtl -include rtl/common {*}$rtl_defines {*}$box_options {*}$rtl_files
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FLOW_SDC)

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt
write_netlist $::env(SYNTH_OUT)
