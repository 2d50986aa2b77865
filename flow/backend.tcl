set timing_corners {slow fast}

# both corners in one session
# Setup is repaired at the slow corner and hold at the fast one, so every stage from the
# clock tree on loads the two libraries side by side.
proc read_corner_views {} {
    global tech_lef cell_lef macros blocks timing_corners
    define_corners {*}$timing_corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [dict get [sram_views $macro] lef]
    }
    foreach block $blocks {
        read_lef [dict get [block_views $block] lef]
    }
    foreach corner $timing_corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner [dict get [sram_views $macro] $corner]
        }
        foreach block $blocks {
            read_liberty -corner $corner [dict get [block_views $block] $corner]
        }
    }
}

proc open_routing_stage {stage} {
    global results main_mode
    read_corner_views
    read_db $results/$stage.odb
    set ::clock_tree_built 1
    set_mode $main_mode
    read_constraints
    set_propagated_clock [all_clocks]
    routing_layers
}

# test modes beside the functional one
# Each further mode gets scenes of its own at both corners, so that hold repair sees the
# scan paths and the reset in shift mode too. Its constraints are read once its scenes
# exist, because their port budgets count from the clock arrival in those scenes.
proc add_test_modes {} {
    global timing_corners macros blocks mode_constraints main_mode
    foreach {mode sdc} $mode_constraints {
        set_mode $mode
        foreach corner $timing_corners {
            set libs [set ::${corner}_libs]
            foreach macro $macros {
                lappend libs [dict get [sram_views $macro] $corner]
            }
            foreach block $blocks {
                lappend libs [dict get [block_views $block] $corner]
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode $main_mode
}

# hold repair
# A partition's clock pins reach it at the top with some skew between them, which its
# own timing does not see. hold_pin_allowance lists clock pairs (launch, capture) and
# the hold uncertainty that repair assumes between them in the main mode, in place of
# the constraints' own; the constraints are unchanged for every report and for sign-off.
proc repair_hold {} {
    global hold_margin main_mode
    if {[info exists ::hold_pin_allowance]} {
        set_mode $main_mode
        foreach {launch capture uncertainty} $::hold_pin_allowance {
            set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $uncertainty
        }
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[info exists ::hold_pin_allowance]} {
        foreach {launch capture uncertainty} $::hold_pin_allowance {
            unset_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# setup repair after the long wires are buffered
# Buffering for wire length and slew does not look at timing. In the 200 MHz grade it
# left chains of sg13g2_inv_1 between its buffers on the top's two-millimetre scan nets,
# and the worst path lost 0.9 ns after the setup repair before it, so a grade that sets
# setup_repair_after_wires repairs setup again, after the tree, on the global routes and
# on the extracted wires, where its electrical repair also keeps the smallest buffers
# out: there a slew buffer sg13g2_buf_1 came to drive 0.23 pF of the serializer at a
# slew of 1.43 ns. Release 1.3's grade does not set it.
proc setup_repair_after_wires {} {
    global setup_margin
    if {[info exists ::setup_repair_after_wires] && $::setup_repair_after_wires} {
        repair_timing -setup -setup_margin $setup_margin {*}$::setup_repair_options
    }
}

proc routing_layers {} {
    global signal_layers clock_layers global_route_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# clock arrival at register and macro clock pins
# The arrival is taken midway between the early and the late figure, so the derates
# cancel. Clock gates are no sinks of the tree and are left out.
proc clock_arrivals {clock corner} {
    global clock_gate_cells
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
        if {$master in $clock_gate_cells} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        if {[is_macro [sta::sta_to_db_inst [$pin instance]]]} {
            lappend macro_pins [get_full_name $pin] $arrival
        } else {
            lappend registers [get_full_name $pin] $arrival
        }
    }
    return [list $registers $macro_pins]
}

proc mean_of {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insertion_summary {} {
    global timing_corners
    set lines {}
    foreach corner $timing_corners {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            lassign [clock_arrivals $clock $corner] registers macro_pins
            set times [dict values $registers]
            lappend lines [format "insertion %-8s %-5s registers %4d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [mean_of $times] \
                [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            dict for {pin time} $macro_pins {
                lappend lines [format "insertion %-8s %-5s macro pin %s  %.3f ns" $clock $corner $pin $time]
            }
        }
    }
    return $lines
}

proc core_utilization {} {
    global fill_cells
    set cells 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[is_macro $inst]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100.0 * ($cells + $macro_area) / $core_area}] $cells $macro_area $core_area]
}

# stage summary
# Setup and hold are read in every scene, with whatever parasitics the stage has loaded.
proc report_stage {stage} {
    global results timing_corners report_paths
    set reports $results/reports
    file mkdir $reports
    set lines [list "stage $stage"]
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-5s %-10s worst %.3f ns, total %.3f ns" $check [$scene name] \
                [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
    lappend lines [core_utilization]
    lappend lines {*}[insertion_summary]
    set out [open $reports/${stage}_summary.rpt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]

    report_checks -path_delay max -scenes slow -format end -group_path_count 1 > $reports/${stage}_setup_slow.rpt
    report_checks -path_delay min -scenes fast -format end -group_path_count 1 > $reports/${stage}_hold_fast.rpt
    report_checks -path_delay max -scenes slow -group_path_count $report_paths -format full_clock_expanded \
        -fields {slew cap input_pins fanout} >> $reports/${stage}_setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count $report_paths -format full_clock_expanded \
        -fields {slew cap input_pins fanout} >> $reports/${stage}_hold_fast.rpt
    report_clock_skew -setup -scenes slow > $reports/${stage}_skew.rpt
    report_clock_skew -hold -scenes fast >> $reports/${stage}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    foreach corner $timing_corners {
        report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
    }
}

# constraint gaps, unloaded inputs aside
# With both corners loaded the timer lists input ports that drive nothing (rot_phase[1:0],
# which the rotator never reads) as unconstrained endpoints, so those are passed over.
proc check_routing_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
    set gaps {}
    foreach line [split [read [open $report]] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]
                || [regexp {^\[(INFO|WARNING) } $name]} {
            continue
        }
        set bterm [[block] findBTerm $name]
        if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} {
            continue
        }
        lappend gaps $line
    }
    if {[llength $gaps] > 0} {
        puts [join $gaps \n]
        fail "timing constraints leave gaps, see $report"
    }
}
