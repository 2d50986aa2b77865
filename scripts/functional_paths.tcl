source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set design $::env(PATHS_DESIGN)

# a level's final database, the top's with its lanes as timing views, or both levels flat
if {$design ni {level flat}} {
    report_line "FAIL unknown design $design"
    exit 1
}
if {[catch {
    if {$design eq "flat"} {
        read_flat_design $corner $::env(FLOW_SDC)
    } else {
        read_top_design $corner $::env(FLOW_SDC)
    }
} message]} {
    report_line "FAIL design not read: $message"
    exit 1
}
report_line "functional setup paths of $level, $design design, [file tail $::env(FLOW_SDC)], $corner corner,\
    [llength [get_cells -hierarchical *]] instances"

# scan paths
# scan_en is held low in the functional mode, but the scan ports keep their budgets and
# the scan data pins their setup checks. Paths from or to a scan port, and the links of
# the chains (scan data pins and lockup latches), are left out.
proc scan_path {path} {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set from_name [get_full_name $from]
    set to_name [get_full_name $to]
    if {[get_property $from is_port] && ([string match {scan_in\[*} $from_name] || $from_name eq "scan_en")} {
        return 1
    }
    if {[get_property $to is_port]} {
        return [string match {scan_out\[*} $to_name]
    }
    return [expr {[get_property $to lib_pin_name] eq "SCD" || [string match *scan_lockup_* $to_name]}]
}

proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc place_of {pin} {
    set place $::level
    regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> place
    return $place
}

# worst path at every endpoint, worst first
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
    report_line "FAIL no setup paths"
    exit 1
}
set left_out 0
set worst ""
foreach end $ends {
    if {[scan_path $end]} {
        incr left_out
        continue
    }
    set worst $end
    break
}
set first [lindex $ends 0]
report_line [format "INFO worst of all endpoints %+.3f ns at %s (from %s)" [get_property $first slack] \
    [get_full_name [get_property $first endpoint]] [get_full_name [get_property $first startpoint]]]
report_line "INFO $left_out scan endpoints are worse than the worst functional one"
if {$worst eq ""} {
    report_line "FAIL no functional setup path"
    exit 1
}
set slack [get_property $worst slack]
set from [get_property $worst startpoint]
set to [get_property $worst endpoint]
report_line [format "WORST %+.3f ns  from %s (%s, %s)  to %s (%s, %s)" $slack \
    [get_full_name $from] [pin_owner $from] [get_name [get_property $worst startpoint_clock]] \
    [get_full_name $to] [pin_owner $to] [get_name [get_property $worst endpoint_clock]]]

# stages of the data path
# A point on a load pin adds the wire delay before it, a point on a driver the cell delay.
set cell_delay 0.0
set wire_delay 0.0
set depth 0
set longest_wire 0.0
set longest_net ""
set points [get_property $worst points]
set previous [get_property [lindex $points 0] arrival]
set places [list [place_of $from]]
foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[place_of $pin] ne [lindex $places end]} {
        lappend places [place_of $pin]
    }
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "output" : $direction eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
        if {$step > $longest_wire} {
            set longest_wire $step
            set longest_net [get_full_name [get_nets -of_objects $pin]]
        }
    } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr depth
    }
}
report_line [format "INFO start %.3f ns, %d cells %.3f ns, wires %.3f ns, longest wire %.3f ns on %s" \
    [get_property [lindex $points 0] arrival] $depth $cell_delay $wire_delay $longest_wire $longest_net]
if {[llength $places] > 1} {
    report_line "INFO path runs through [join $places {, }]"
}

# the path again as the timer lists it
if {[get_property $from is_port]} {
    set from_options [list -from [get_ports [get_full_name $from]]]
} else {
    set from_options [list -from [get_cells -of_objects $from] -through $from]
}
with_output_to_variable listing [list report_checks -path_delay max {*}$from_options -to $to \
    -format full -fields {cap fanout} -digits 3]
if {![regexp {([-0-9.]+)\s+slack} $listing -> listed] || abs($listed - $slack) > 0.001} {
    report_line "FAIL the listed path is not the worst functional path"
    exit 1
}

# clock arrivals and the largest load, from the listing
set networks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $listing]
set pessimism 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $listing -> pessimism
if {[llength $networks] == 4} {
    report_line [format "INFO clock network delay at launch %.3f ns, at capture %.3f ns, pessimism removed %.3f ns" \
        [lindex $networks 1] [lindex $networks 3] $pessimism]
} elseif {[llength $networks] == 2} {
    report_line [format "INFO clock network delay at capture %.3f ns, pessimism removed %.3f ns" \
        [lindex $networks 1] $pessimism]
}
set largest 0.0
foreach {- cap delay pin cell} [regexp -all -inline -line \
        {^\s+\d+\s+([0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+) \((\S+)\)$} $listing] {
    if {$cap > $largest} {
        set largest $cap
        set load_line [format "INFO largest load %.3f pF at %s (%s, %.3f ns)" $cap $pin $cell $delay]
    }
}
if {[info exists load_line]} {
    report_line $load_line
}
foreach line [split [string trimright $listing] \n] {
    report_line $line
}
exit 0
