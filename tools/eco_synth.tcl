set project [pwd]
source flow/ihp-sg13g2.tcl

# the configuration globs the patched copy's sources
cd $::env(ECO_SOURCE)
source $project/flow/$::env(FLOW_LEVEL).cfg.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries, macros last
foreach lib $slow_libs {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get [sram_views $macro] slow]
}
foreach block $blocks {
    read_liberty [dict get [block_views $block] slow]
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

# released settings
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The pass-through instances keep their borders, so that the layout patch finds the
# released next state of each changed register at their inputs. A plain kept module of
# wires alone is dissolved, so they are kept with their ports, which also stops logic
# from crossing them.
foreach path $rtl_files {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {\mmodule\s+keep_net\M} $text]} {
        set_keep_hierarchy -ports keep_net
        break
    }
}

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
write_netlist $::env(SYNTH_OUT)
write_json $::env(SYNTH_OUT).json
