source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set sdc $::env(FLOW_SDC)

# exceptions as the constraints set them
# Each command is recorded with its arguments, already turned into objects, and passed
# on unchanged. The timer reads the constraints without line numbers, so each call takes
# the next line of the file that starts with its command.
set exception_commands {set_case_analysis set_max_delay set_false_path set_multicycle_path \
    create_generated_clock set_disable_timing}
set exception_lines {}
set number 0
set channel [open $sdc]
foreach text [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*([a-z_]+)} $text -> word] && $word in $exception_commands} {
        dict lappend exception_lines $word $number
    }
}
close $channel

set exceptions {}
foreach command $exception_commands {
    rename $command timer_$command
    proc $command {args} [string map [list COMMAND $command] {
        set line elsewhere
        if {[dict exists $::exception_lines COMMAND]} {
            set rest [lassign [dict get $::exception_lines COMMAND] line]
            dict set ::exception_lines COMMAND $rest
            if {$line eq ""} {
                set line elsewhere
            }
        }
        lappend ::exceptions [list COMMAND $line $args]
        uplevel 1 [list timer_COMMAND {*}$args]
    }]
}

# the lane alone
proc read_lane_design {corner sdc} {
    global tech_lef cell_lef macros results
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
    read_verilog $results/final.v
    link_design prc_lane
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef [corner_spef $results $corner]
    set_propagated_clock [all_clocks]
}

# the lane alone, the top with its lanes as blocks, or both levels flat
set design $::env(EXCEPTION_DESIGN)
switch $design {
    lane {
        set status [catch {read_lane_design $corner $sdc} message]
    }
    top {
        set status [catch {
            read_views
            read_db $results/final.odb
            read_sdc $sdc
            read_spef [corner_spef $results $corner]
            set_propagated_clock [all_clocks]
        } message]
    }
    flat {
        set status [catch {read_flat_design $corner $sdc} message]
    }
    default {
        set status 1
        set message "unknown design $design"
    }
}
if {$status != 0} {
    report_line "FAIL design not read: $message"
    exit 1
}
report_line "exceptions of [file tail $sdc], $design design of $level, $corner corner, [llength [get_cells -hierarchical *]] cells"

# names folded over lanes and bits
proc pattern_of {name} {
    regsub {^u_lane[0-9]+/} $name {u_lane*/} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {\$_[A-Z0-9_]+_/} $name {/} name
    return $name
}

proc summary_of {names limit} {
    set groups {}
    foreach name $names {
        dict incr groups [pattern_of $name]
    }
    set sorted [lsort -integer -decreasing -stride 2 -index 1 $groups]
    set parts {}
    foreach {pattern count} [lrange $sorted 0 [expr {2 * $limit - 1}]] {
        lappend parts "$count $pattern"
    }
    if {[dict size $groups] > $limit} {
        lappend parts "and [expr {[dict size $groups] - $limit}] more patterns"
    }
    return [join $parts ", "]
}

# loads that a constant reaches through buffers and inverters
proc held_loads {objects} {
    set loads {}
    set queue {}
    foreach object $objects {
        if {[sta::object_type $object] eq "Port"} {
            lappend queue [sta::get_port_pin $object]
        } else {
            lappend queue $object
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_leaf] || ![$pin is_load]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue $output
                }
            } elseif {[get_property $cell ref_name] ne $::diode_cell} {
                lappend loads $pin
            }
        }
        $iterator finish
    }
    return $loads
}

# endpoints of the paths that a from, through and to selection matches
proc covered_endpoints {side selection} {
    set names {}
    set least ""
    foreach end [find_timing_paths -path_delay $side {*}$selection \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_property $end endpoint]] 1
        set slack [get_property $end slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return [list [dict keys $names] $least]
}

proc names_of {objects} {
    return [lmap object $objects {get_full_name $object}]
}

set empty 0
set index 0
foreach exception $exceptions {
    lassign $exception command line arguments
    incr index
    set hierarchical 0
    set label "$index, line $line, $command"

    switch $command {
        set_case_analysis {
            lassign $arguments value objects
            set loads [held_loads $objects]
            set values [lsort -unique [lmap pin $loads {sta::pin_sim_logic_value $pin}]]
            set types {}
            foreach pin $loads {
                dict incr types [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
            }
            report_line "$label $value on [names_of $objects]: [llength $loads] loads held at $values"
            report_line "  by cell: [join [lmap {type count} $types {format "%d %s" $count $type}] {, }]"
            report_line "  by name: [summary_of [names_of $loads] 16]"
            set count [llength $loads]
        }
        create_generated_clock {
            set rest [lrange $arguments 0 end-1]
            set name [dict get $rest -name]
            set master [names_of [dict get $rest -source]]
            set sinks [all_registers -clock $name -clock_pins]
            report_line "$label $name at [names_of [lindex $arguments end]] from $master: [llength $sinks] register clock pins"
            report_line "  by name: [summary_of [names_of $sinks] 8]"
            set count [llength $sinks]
        }
        default {
            # set_max_delay, set_false_path, set_multicycle_path, set_disable_timing
            set selection {}
            set options {}
            set rest $arguments
            while {[llength $rest] > 0} {
                set rest [lassign $rest word]
                if {$word in {-from -to -through}} {
                    set rest [lassign $rest objects]
                    lappend selection $word $objects
                    lappend options "$word [llength $objects] ([summary_of [names_of $objects] 3])"
                } else {
                    lappend options $word
                }
            }
            report_line "$label [join $options { }]"
            foreach {word objects} $selection {
                set pins [lmap object $objects {expr {[sta::object_type $object] eq "Pin" && [$object is_hierarchical]}}]
                if {[llength $pins] > 0 && [lsearch $pins 0] < 0} {
                    set hierarchical 1
                }
            }
            if {$command eq "set_disable_timing"} {
                report_line "FAIL $label is not measured here"
                incr empty
                continue
            }
            lassign [covered_endpoints max $selection] setup_ends setup_slack
            lassign [covered_endpoints min $selection] hold_ends hold_slack
            set count [expr {[llength $setup_ends] + [llength $hold_ends]}]
            foreach {side ends slack} [list setup $setup_ends $setup_slack hold $hold_ends $hold_slack] {
                if {[llength $ends] == 0} {
                    report_line "  $side side: no endpoint"
                    continue
                }
                report_line [format "  %s side: %d endpoints, worst slack %+.3f ns" $side [llength $ends] $slack]
                set pins {}
                foreach end $ends {
                    dict incr pins [lindex [split $end /] end]
                }
                report_line "    by pin: [join [lmap {pin count} $pins {format "%d %s" $count $pin}] {, }]"
                report_line "    by name: [summary_of $ends 16]"
            }
        }
    }
    if {$count == 0 && $design eq "flat" && $hierarchical} {
        # Pins on a block's boundary are hierarchical in the flat design and match no
        # path there, so such an exception is measured on its own level.
        report_line "INFO $label selects hierarchical pins only and is measured on the level"
    } elseif {$count == 0} {
        report_line "FAIL $label covers nothing"
        incr empty
    }
}

if {[llength $exceptions] == 0} {
    report_line "FAIL no exception was read from $sdc"
    exit 1
}
if {$empty > 0} {
    report_line "exception paths: $empty of [llength $exceptions] exceptions cover nothing"
    exit 1
}
report_line "exception paths: every one of [llength $exceptions] exceptions covers a path or a load"
