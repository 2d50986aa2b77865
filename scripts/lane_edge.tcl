source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set design $::env(EDGE_DESIGN)
set edge_list $::env(EDGE_LIST)
set limit 0.05

proc early_late {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [list $early $late]
}

# rising slew at a pin, at this corner
proc rise_slew {pin} {
    with_output_to_variable text [list report_slews -digits 4 [get_pins $pin]]
    if {![regexp {\^\s+([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "no slew at $pin"
    }
    return $high
}

# a lane clock pin's clock tree path from its timing view, at slew
proc view_tree_path {lib_file pin_name type slew} {
    set text [read [set channel [open $lib_file]]]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    set text [string range $text $start end]
    set at [string first "timing_type : $type;" $text]
    set block [string range $text $at [expr {$at + 2000}]]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $block -> template values
    set whole [read [set channel [open $lib_file]]]
    close $channel
    set whole [string range $whole [string first "lu_table_template($template)" $whole] end]
    regexp {index_1\("([^"]+)"\)} $whole -> index
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set lane_clocks {clk_dsp clk_sym clk_upd}

proc get_pins_or_ports {name} {
    set ports [get_ports -quiet $name]
    if {[llength $ports] > 0} {
        return $ports
    }
    return [get_pins $name]
}

if {$design eq "top"} {
    read_top_design $corner $::env(FLOW_SDC)
    report_line "lane edge, top with lane views, $mode mode, $corner corner"

    # data pins on the lanes' edges
    set edge_pins {}
    foreach lane $lane_names {
        foreach pin [get_pins -of_objects [get_cells $lane]] {
            if {[get_property $pin lib_pin_name] ni $lane_clocks} {
                lappend edge_pins $pin
            }
        }
    }

    # worst paths across a lane's edge, with the edge pin that each one crosses
    set channel [open $edge_list w]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $edge_pins -path_delay $side -sort_by_slack \
            -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set crossing ""
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {[regexp {^u_lane[0-9]+/(.*)$} $name -> port] && $port ni $lane_clocks} {
                    set crossing $name
                    break
                }
            }
            set slack [get_property $path slack]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            puts $channel [list $check $side $crossing $slack $from $to]
            report_line [format "INFO %-5s %+.3f ns  at %s  (%s to %s)" $check $slack $crossing $from $to]
        }
    }
    close $channel

    # lane clock pins as the views state them
    if {$mode eq "func"} {
        set lib_file [dict get [block_views prc_lane] $corner]
        foreach lane $lane_names {
            foreach clock $lane_clocks {
                set pin $lane/$clock
                set slew [rise_slew $pin]
                set low [view_tree_path $lib_file $clock min_clock_tree_path $slew]
                set high [view_tree_path $lib_file $clock max_clock_tree_path $slew]
                set arrival [early_late $clock $pin]
                report_line [format "INFO view %-14s pin %.3f ns  slew %.3f ns  tree %.3f to %.3f ns  insertion %.3f to %.3f ns" \
                    $pin [lindex $arrival 1] $slew $low $high \
                    [expr {[lindex $arrival 0] + $low}] [expr {[lindex $arrival 1] + $high}]]
            }
        }
    }
    exit 0
}

# the same crossings on the flat design, lanes from their own routed netlist
# A path into a lane is matched by its start and the edge pin, a path out of a lane by
# the edge pin and its end.
read_flat_design $corner $::env(FLOW_SDC)
report_line "lane edge, flat design, $mode mode, $corner corner"
set channel [open $edge_list]
set entries [split [string trim [read $channel]] \n]
close $channel
if {[llength $entries] == 0} {
    report_line "FAIL no crossings listed in $edge_list"
    exit 1
}
set wide 0
foreach entry $entries {
    lassign $entry check side crossing view_slack from to
    if {$to eq $crossing} {
        set paths [find_timing_paths -from [get_pins_or_ports $from] -through [get_pins $crossing] \
            -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -through [get_pins $crossing] -to [get_pins_or_ports $to] \
            -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        report_line "FAIL no flat path through $crossing ($check)"
        exit 1
    }
    set flat_slack [get_property [lindex $paths 0] slack]
    set difference [expr {$flat_slack - $view_slack}]
    set note ""
    if {abs($difference) > $limit} {
        set note "  over $limit ns, flat path [get_full_name [get_property [lindex $paths 0] startpoint]] to [get_full_name [get_property [lindex $paths 0] endpoint]]"
        incr wide
    }
    report_line [format "INFO %-5s view %+.3f  flat %+.3f  difference %+.3f ns  at %s%s" \
        $check $view_slack $flat_slack $difference $crossing $note]
}
report_line "INFO $wide of [llength $entries] crossings differ by more than $limit ns"

# lane clock pins as the routed lanes give them
if {$mode eq "func"} {
    foreach lane $lane_names {
        foreach clock $lane_clocks {
            set pin $lane/$clock
            set arrival [early_late $clock $pin]
            set times {}
            foreach sink [all_registers -clock $clock -clock_pins] {
                if {[string match $lane/* [get_full_name $sink]]} {
                    set time [early_late $clock $sink]
                    if {$time ne ""} {
                        lappend times [lindex $time 0] [lindex $time 1]
                    }
                }
            }
            report_line [format "INFO routed %-14s pin %.3f ns  %d sinks  insertion %.3f to %.3f ns" \
                $pin [lindex $arrival 1] [expr {[llength $times] / 2}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
}
exit 0
