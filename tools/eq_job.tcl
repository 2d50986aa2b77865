lassign $argv job threads
source flow/ihp-sg13g2.tcl
source flow/$::env(FLOW_LEVEL).cfg.tcl

set libraries $slow_libs
foreach macro $macros {
    lappend libraries [dict get [sram_views $macro] slow]
}
set quoted [lmap item $libraries {format '%s' $item}]
set clocks [lmap item $clock_ports {format '%s' $item}]

set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $out "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $out "verilog_design1_top: '$design'"
puts $out "verilog_design2_top: '$design'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \[[join $clocks {, }]\]"
puts $out "control_rule: off"
puts $out "constants: {scan_en: 0}"
puts $out "hints: \['in/stages'\]"
puts $out "threads: $threads"
puts $out "budget_wall_s: 1800"
close $out
