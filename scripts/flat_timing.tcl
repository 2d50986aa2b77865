source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
read_flat_design $corner $::env(FLOW_SDC)

# tightened clk_dsp, to see the check fail
# The divided clocks are defined on clk_dsp and follow it.
if {[info exists ::env(FLAT_PERIOD)] && $mode eq "func"} {
    create_clock -name clk_dsp -period $::env(FLAT_PERIOD) [get_ports clk_dsp]
    set_propagated_clock [all_clocks]
    report_line "INFO clk_dsp period set to $::env(FLAT_PERIOD) ns"
}

set scene [lindex [sta::scenes] 0]
set failed 0
foreach {check side} {setup max hold min} {
    set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    set endpoint none
    set least ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$least eq "" || [get_property $end slack] < $least} {
            set least [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
    if {$worst < 0.0} {
        set failed 1
    }
    report_line [format "%s %-5s %-5s %-4s WNS %+.3f ns  TNS %.3f ns  at %s" \
        $verdict $check $mode $corner $worst $total $endpoint]
}
report_checks -path_delay max -format full_clock_expanded -group_path_count 2 \
    > [file rootname $::env(TIMING_REPORT)]_paths.rpt
report_checks -path_delay min -format full_clock_expanded -group_path_count 2 \
    >> [file rootname $::env(TIMING_REPORT)]_paths.rpt
exit $failed
