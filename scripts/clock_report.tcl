source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set synchronous_clocks {clk_dsp clk_sym clk_upd}
set window {4.4 5.1}
set skew_limit 0.7
set misses 0

# the flat design at one corner
# With one corner loaded the generated clocks take this corner's latency up to their
# divider, which is what a session with both would mix.
read_flat_design $corner $::env(FLOW_SDC)
report_line "clock report, $corner corner, [llength [get_cells -hierarchical *]] cells"

# arrival at one clock pin, midway between early and late, so that the derates cancel
proc arrival_of {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# the dividers and their synchronizer are clocked at the root and are no sinks
proc is_sink {pin} {
    global clock_gate_cells
    set name [get_full_name $pin]
    if {[string match u_clock_reset.*_div* $name] || [string match u_clock_reset.u_root_sync.* $name]} {
        return 0
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {$master ni $clock_gate_cells}]
}

set arrivals {}
foreach clock $synchronous_clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![is_sink $pin]} {
            continue
        }
        set time [arrival_of $clock $pin]
        if {$time ne ""} {
            dict set arrivals $clock [get_full_name $pin] $time
        }
    }
}

proc summary {label times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [format "%-28s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
        $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# insertion per clock
foreach clock $synchronous_clocks {
    set times [dict values [dict get $arrivals $clock]]
    report_line "INFO insertion [summary "$clock $corner" $times]"
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$spread > $skew_limit} {
        report_line [format "FAIL spread of %s at %s is %.3f ns, over %.1f ns" $clock $corner $spread $skew_limit]
        incr misses
    }
}
set ring_times {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
    set time [arrival_of clk_ring $pin]
    if {$time ne ""} {
        lappend ring_times $time
    }
}
report_line "INFO insertion [summary "clk_ring $corner" $ring_times]"

# insertion at the port registers of each interface
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        return $clock_pin
    }
    return ""
}

set interfaces {
    west    {in_i[*] in_q[*] in_valid in_frame ph_word[*]}
    east    {out_i[*] out_q[*] out_valid out_frame}
    reports {rpt_data[*] rpt_valid rpt_ready}
    ring    {ring_in[*] ring_out[*]}
    phase   {div_sync_w div_sync_e div_sync_n}
}
foreach {interface patterns} $interfaces {
    set registers {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only]
            } else {
                set pins [get_fanin -to $port -startpoints_only]
            }
            foreach pin $pins {
                if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
                    continue
                }
                set clock_pin [clock_pin_of $pin]
                if {$clock_pin ne ""} {
                    dict set registers [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    set times {}
    foreach pin [dict values $registers] {
        foreach clock [concat $synchronous_clocks clk_ring] {
            set time [arrival_of $clock $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    if {[llength $times] > 0} {
        report_line "INFO port registers [summary "$interface $corner" $times]"
    }
}

# insertion at listed registers
# CLOCK_WATCH names a file whose lines give a register's instance in their third field,
# such as the registers that an ECO added. Each must be found and clocked.
if {[info exists ::env(CLOCK_WATCH)] && $::env(CLOCK_WATCH) ne ""} {
    set watch [open $::env(CLOCK_WATCH)]
    set watched [split [string trim [read $watch]] \n]
    close $watch
    set times {}
    foreach line $watched {
        set name [string trimleft [lindex $line 2] \\]
        set cell [get_cells -quiet $name]
        set clock_pin [expr {[llength $cell] == 1 ? [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] : ""}]
        set time ""
        foreach clock $synchronous_clocks {
            if {$clock_pin ne "" && [set time [arrival_of $clock $clock_pin]] ne ""} {
                break
            }
        }
        if {$time eq ""} {
            report_line "FAIL listed register $name has no clocked pin"
            incr misses
            continue
        }
        lappend times $time
        report_line [format "INFO listed register %s clocked by %s at %.3f ns" $name $clock $time]
    }
    if {[llength $times] > 0} {
        report_line "INFO insertion [summary "listed registers $corner" $times]"
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set verdict [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
        report_line [format "%s skew among the listed registers at %s is %.3f ns, limit %.1f ns" \
            $verdict $corner $spread $skew_limit]
        if {$verdict eq "FAIL"} {
            incr misses
        }
    } else {
        report_line "FAIL no listed register in $::env(CLOCK_WATCH)"
        incr misses
    }
}

# insertion window at the slow corner
if {$corner eq "slow"} {
    lassign $window low high
    foreach clock $synchronous_clocks {
        set outside {}
        dict for {pin time} [dict get $arrivals $clock] {
            if {$time < $low || $time > $high} {
                lappend outside [list $pin $time]
            }
        }
        if {[llength $outside] > 0} {
            set sorted [lsort -real -index 1 $outside]
            report_line [format "FAIL %s: %d sinks outside %.1f to %.1f ns, from %s at %.3f ns to %s at %.3f ns" \
                $clock [llength $outside] $low $high {*}[lindex $sorted 0] {*}[lindex $sorted end]]
            incr misses
        } else {
            report_line [format "PASS %s: every sink within %.1f to %.1f ns" $clock $low $high]
        }
    }
}

# skew on every timed path between clk_dsp and a divided clock
# For each path the launch arrival at the first register's clock pin minus the capture
# arrival at the last one's. Paths from or to ports count from budgets, not trees, and
# are left out.
foreach {launch capture} {clk_dsp clk_sym clk_sym clk_dsp clk_dsp clk_upd clk_upd clk_dsp} {
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
            continue
        }
        set capture_pin [get_property $end endpoint_clock_pin]
        set launch_pin [clock_pin_of $start]
        if {$capture_pin eq "" || $launch_pin eq ""} {
            continue
        }
        set skew [expr {[arrival_of $launch $launch_pin] - [arrival_of $capture $capture_pin]}]
        incr count
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew [get_full_name $launch_pin] [get_full_name $capture_pin]]
        }
    }
    if {$count == 0} {
        report_line "INFO skew $launch to $capture at $corner: no register paths"
        continue
    }
    lassign $worst skew from to
    set verdict [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}]
    report_line [format "%s skew %s to %s at %s: %d paths, worst %+.3f ns (%s to %s)" \
        $verdict $launch $capture $corner $count $skew $from $to]
    if {$verdict eq "FAIL"} {
        incr misses
    }
}

# worst slack of every clock pair
# Recovery and removal count with setup and hold.
set clocks [concat $synchronous_clocks clk_ring]
foreach from $clocks {
    foreach to $clocks {
        set line {}
        foreach {check side} {setup max hold min} {
            set least ""
            foreach end [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1] {
                if {$least eq "" || [get_property $end slack] < $least} {
                    set least [get_property $end slack]
                }
            }
            if {$least eq ""} {
                lappend line [format "%s %9s" $check "untimed"]
            } else {
                lappend line [format "%s %+9.3f" $check $least]
            }
        }
        report_line [format "INFO slack %-8s to %-8s at %s: %s ns" $from $to $corner [join $line "  "]]
    }
}

if {$misses > 0} {
    report_line "clock report: $misses misses at the $corner corner"
    exit 1
}
report_line "clock report: no miss at the $corner corner"
