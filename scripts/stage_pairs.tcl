# worst setup slack of every clock pair of one level at one layout stage
# For the record of each round of the 200 MHz grade's closure: the stage's database with
# the slow corner's libraries, ideal clocks and wires estimated from placement at
# placement, and from the clock tree on propagated clocks and wires from global routes. Flat timing and sign-off judge the routed
# layouts; this report only reads the earlier stages. STAGE is place, cts or
# route_global; TIMING_REPORT names the report. Each line gives the pair, its worst slack
# and endpoint count, and the worst path's start and end.
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
set report_file [open $::env(TIMING_REPORT) w]
proc report_line {text} {
    puts $text
    puts $::report_file $text
    flush $::report_file
}

# From the clock tree on, the constraints measure the port budgets from the built trees.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
if {[catch {open_stage $stage} message]} {
    report_line "FAIL $stage not read: $message"
    exit 1
}
# From the clock tree on, wires are estimated from global routes, as the flow's own stage
# reports do; at placement from the placement.
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] .. flow backend.tcl]
    routing_layers
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_line "clock pairs of $level at stage $stage, slow corner, [llength [get_cells *]] cells, period $grade_period ns"

set clocks {}
foreach name {clk_dsp clk_sym clk_upd clk_ring scan_clk} {
    if {[llength [get_clocks -quiet $name]] > 0} {
        lappend clocks $name
    }
}
set timed 0
foreach from $clocks {
    foreach to $clocks {
        set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $ends] == 0} {
            continue
        }
        set least ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                report_line "FAIL $from to $to: slack '$slack' not read"
                exit 1
            }
            if {$least eq "" || $slack < $least} {
                set least $slack
                set worst $end
            }
        }
        incr timed
        report_line [format "setup %-8s to %-8s %+8.3f ns  %6d endpoints  from %s to %s" $from $to $least \
            [llength $ends] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
if {$timed == 0} {
    report_line "FAIL no pair is timed"
    exit 1
}
