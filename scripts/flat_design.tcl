# parasitics of a level's final layout at a corner
# Sign-off takes maximum RC at the slow corner and minimum RC at the fast one.
# TIMING_RC=nom reads the nominal extraction at every corner instead.
proc corner_spef {dir corner} {
    set rc [dict get {slow max typ nom fast min} $corner]
    if {[info exists ::env(TIMING_RC)] && $::env(TIMING_RC) ne ""} {
        set rc $::env(TIMING_RC)
    }
    if {$rc eq "nom"} {
        return $dir/final.spef
    }
    return $dir/final_$rc.spef
}

# flat design from each level's final netlist and parasitics
# The lanes are read as netlists and annotated by their own parasitics under their
# instance names, so the timer sees every register of both levels.
proc read_flat_design {corner sdc} {
    global tech_lef cell_lef macros blocks lane_names results
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [dict get [sram_views $macro] lef]
    }
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty [dict get [sram_views $macro] $corner]
    }
    set block_dir [file dirname [dict get [block_views [lindex $blocks 0]] gds]]
    read_verilog $block_dir/final.v
    read_verilog $results/final.v
    link_design -hier prc_top
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef [corner_spef $results $corner]
    foreach lane $lane_names {
        read_spef -path $lane [corner_spef $block_dir $corner]
    }
    set_propagated_clock [all_clocks]
}

# the top with its lanes as timing views of this corner
proc read_top_design {corner sdc} {
    global tech_lef cell_lef macros blocks results
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [dict get [sram_views $macro] lef]
    }
    foreach block $blocks {
        read_lef [dict get [block_views $block] lef]
    }
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty [dict get [sram_views $macro] $corner]
    }
    foreach block $blocks {
        read_liberty [dict get [block_views $block] $corner]
    }
    read_db $results/final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef [corner_spef $results $corner]
    set_propagated_clock [all_clocks]
}

# report lines go to the terminal and to the report file
set report_file [open $::env(TIMING_REPORT) w]

proc report_line {text} {
    puts $text
    puts $::report_file $text
    flush $::report_file
}
