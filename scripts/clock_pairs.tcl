source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set session "$mode mode, $corner corner"

# A design that cannot be read gives no slack to trust, so the report fails.
if {[catch {read_flat_design $corner $::env(FLOW_SDC)} message]} {
    report_line "FAIL flat design not read at the $session: $message"
    exit 1
}
report_line "clock pairs, $session, [llength [get_cells -hierarchical *]] cells"

# tightened clk_dsp, to see the check fail
if {[info exists ::env(FLAT_PERIOD)] && $mode eq "func"} {
    create_clock -name clk_dsp -period $::env(FLAT_PERIOD) [get_ports clk_dsp]
    set_propagated_clock [all_clocks]
    report_line "INFO clk_dsp period set to $::env(FLAT_PERIOD) ns"
}

# pairs that must be timed
# Every crossing among the three synchronous clocks is a single-cycle path, and in
# shift mode every chain runs on scan_clk, so none of these may come out untimed.
set required {
    func  {clk_dsp clk_sym clk_upd}
    shift {scan_clk}
}
if {![dict exists $required $mode]} {
    report_line "FAIL unknown mode $mode"
    exit 1
}

set clocks {}
foreach name {clk_dsp clk_sym clk_upd clk_ring scan_clk} {
    if {[llength [get_clocks -quiet $name]] > 0} {
        lappend clocks $name
    }
}
foreach clock [all_clocks] {
    if {[get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
    }
}
foreach name [dict get $required $mode] {
    if {$name ni $clocks} {
        report_line "FAIL $name is not defined in the $session"
        exit 1
    }
}

# worst slack and endpoint count of one pair on one side
# Recovery and removal checks end on the reset pins and count with setup and hold.
proc pair_slack {from to side} {
    set least ""
    set endpoint ""
    set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set names {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "slack '$slack' at [get_full_name [get_property $end endpoint]]"
        }
        dict set names [get_full_name [get_property $end endpoint]] 1
        if {$least eq "" || $slack < $least} {
            set least $slack
            set endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    return [list $least [dict size $names] $endpoint]
}

set failures 0
set timed 0
foreach from $clocks {
    foreach to $clocks {
        foreach {check side} {setup max hold min} {
            set label [format "%-5s %-8s to %-8s" $check $from $to]
            if {[catch {pair_slack $from $to $side} result]} {
                report_line "FAIL $label slack not read: $result"
                incr failures
                continue
            }
            lassign $result slack count endpoint
            if {$slack eq ""} {
                if {$from in [dict get $required $mode] && $to in [dict get $required $mode]} {
                    report_line "FAIL $label no timed path"
                    incr failures
                } else {
                    report_line [string trimright "untimed $label"]
                }
                continue
            }
            incr timed
            set verdict [expr {$slack < 0.0 ? "FAIL" : "PASS"}]
            if {$slack < 0.0} {
                incr failures
            }
            report_line [format "%s %s %+8.3f ns  %6d endpoints  worst at %s" \
                $verdict $label $slack $count $endpoint]
        }
    }
}

if {$timed == 0} {
    report_line "FAIL no pair is timed in the $session"
    exit 1
}
if {$failures > 0} {
    report_line "clock pairs: $failures failures in the $session"
    exit 1
}
report_line "clock pairs: $timed checks pass in the $session"
