lassign $argv job threads
source flow/ihp-sg13g2.tcl
source flow/$::env(FLOW_LEVEL).cfg.tcl

set libraries $slow_libs
foreach macro $macros {
    lappend libraries [dict get [sram_views $macro] slow]
}
foreach block $blocks {
    lappend libraries [dict get [block_views $block] slow]
}
set quoted [lmap item $libraries {format '%s' $item}]
set clocks [lmap item $clock_ports {format '%s' $item}]

set out [open $job w]
puts $out "input_paths: \['in/released.v', 'in/patched.v'\]"
puts $out "verilog_design1_top: '$design'"
puts $out "verilog_design2_top: '$design'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "registers: paired"
puts $out "clock: \[[join $clocks {, }]\]"
puts $out "control_rule: off"
puts $out "max_reported_differences: 100000"
puts $out "report_json: report.json"
puts $out "threads: $threads"
puts $out "budget_wall_s: 1800"
close $out
