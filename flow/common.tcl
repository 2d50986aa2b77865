set flow_dir [file dirname [file normalize [info script]]]
set results $::env(FLOW_RESULTS)
set level $::env(FLOW_LEVEL)
file mkdir $results

source $flow_dir/ihp-sg13g2.tcl
source $flow_dir/$level.cfg.tcl
if {![info exists blocks]} {
    set blocks {}
}

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc read_views {} {
    global tech_lef cell_lef slow_libs macros blocks
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [dict get [sram_views $macro] lef]
    }
    foreach block $blocks {
        read_lef [dict get [block_views $block] lef]
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty [dict get [sram_views $macro] slow]
    }
    foreach block $blocks {
        read_liberty [dict get [block_views $block] slow]
    }
}

# options of setup repair that a hook of the tools may add
set setup_repair_options {}

proc read_constraints {} {
    global rc_script dont_use_cells
    read_sdc $::env(FLOW_SDC)
    source $rc_script
    set_dont_use $dont_use_cells
    run_hook constraints
}

proc open_stage {stage} {
    global results
    read_views
    read_db $results/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb.tmp
    file rename -force $results/$stage.odb.tmp $results/$stage.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[is_macro $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc check_constraints {report} {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
    if {[file size $report] > 0} {
        puts [string trimright [read [open $report]]]
        fail "timing constraints leave gaps, see $report"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

proc report_cell_counts {report} {
    global tie_high tie_low
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set counts [dict create all 0 buffers 0 ties 0 flops 0 macros 0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        dict incr counts all
        if {[$master getType] eq "BLOCK"} {
            dict incr counts macros
        } elseif {$name in $ties} {
            dict incr counts ties
        } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name]} {
            dict incr counts buffers
        } elseif {[$master isSequential]} {
            dict incr counts flops
        }
    }
    set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
    set text [format "cells %d, without buffers, inverters and ties %d, buffers and inverters %d, ties %d, sequential %d, macros %d" \
        [dict get $counts all] $logic [dict get $counts buffers] [dict get $counts ties] \
        [dict get $counts flops] [dict get $counts macros]]
    puts $text
    set out [open $report w]
    puts $out $text
    close $out
}
