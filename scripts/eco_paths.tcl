source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set count 5

read_top_design $corner $::env(FLOW_SDC)
report_line "ECO paths, top with lane views, $mode mode, $corner corner"

# registers whose next state the ECO changed, and the registers it added
proc listed_cells {file field} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set cells {}
    foreach line $lines {
        set name [string trimleft [lindex $line $field] \\]
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            report_line "FAIL no register $name in the layout"
            exit 1
        }
        lappend cells $cell
    }
    return $cells
}

set changed [listed_cells $::env(ECO_CHANGES) 1]
set added [listed_cells $::env(ECO_NEW_REGISTERS) 2]
report_line "INFO [llength $changed] changed and [llength $added] new registers"

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {D SCD}} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set endpoints [data_pins [concat $changed $added]]
set starts {}
foreach cell $added {
    lappend starts {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}

# worst paths into the changed and new registers, and out of the new ones
set failed 0
foreach {check side} {setup max hold min} {
    foreach {label paths} [list \
        into [find_timing_paths -to $endpoints -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1] \
        from [find_timing_paths -from $starts -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1]] {
        if {[llength $paths] == 0} {
            report_line "FAIL no $check path $label the listed registers"
            set failed 1
            continue
        }
        foreach path [lrange $paths 0 [expr {$count - 1}]] {
            set slack [get_property $path slack]
            set verdict [expr {$slack < 0 ? "FAIL" : "INFO"}]
            if {$slack < 0} {
                set failed 1
            }
            report_line [format "%s %-5s %-4s %+.3f ns  %s to %s" $verdict $check $label $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
exit $failed
