source flow/ihp-sg13g2.tcl

set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
file mkdir $out/power $out/activity $out/layout

# typical corner
foreach lib $typ_libs {
    read_liberty $lib
}

# macros
# The power engine spreads activity only from input ports and register outputs, so the
# outputs of a macro, timed from its clock, keep none of their own. The copies read here
# time those outputs as combinational, which leaves their power tables as they are.
set macro_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_libs {}
foreach macro $macro_cells {
    lappend macro_libs [dict get [sram_views $macro] typ]
}
# The lane's view carries no power. Each lane is counted from its own run instead.
if {$level eq "prc_top"} {
    lappend macro_libs $::env(POWER_LANE_VIEW)
}
file mkdir $out/liberty
foreach lib $macro_libs {
    set source [open $lib]
    set text [read $source]
    close $source
    set copy $out/liberty/[file tail $lib]
    set sink [open $copy w]
    puts -nonewline $sink [regsub -all {timing_type(\s*):(\s*)rising_edge} $text {timing_type\1:\2combinational}]
    close $sink
    read_liberty $copy
}

read_verilog $::env(POWER_NETLIST)
link_design $level
read_spef $::env(POWER_SPEF)

# ports as budgeted at sign-off
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# activity of the simulated window
# The simulator writes the scope's own nets, not the pins of its cells, which read_saif
# looks for. Each net's toggle count and high time are therefore set on all its pins here.
set saif [open $::env(POWER_SAIF)]
set lines [split [read $saif] \n]
close $saif
set groups {}
set scope [split $::env(POWER_SCOPE) /]
set nets [dict create]
set duration 0
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
        continue
    }
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> scale unit]} {
        continue
    }
    if {[regexp {^\((\w+)(?:\s+([^\s)]+))?$} $line -> kind name]} {
        lappend groups [list $kind $name]
        continue
    }
    if {$line eq ")"} {
        set groups [lrange $groups 0 end-1]
        continue
    }
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)( \(TC (\d+)\))?.*\)$} $line -> name low high unknown - toggles]} {
        set path {}
        foreach group $groups {
            if {[lindex $group 0] eq "INSTANCE"} {
                lappend path [lindex $group 1]
            }
        }
        if {$path eq $scope && [lindex $groups end 0] eq "NET"} {
            dict set nets [string map {\\ {}} $name] [list $low $high [expr {$toggles eq "" ? 0 : $toggles}]]
        }
        continue
    }
    if {[lindex $groups end 0] eq "NET"} {
        puts "Error: unparsed line in $::env(POWER_SAIF): $line"
        exit 1
    }
}
if {$duration == 0 || ![info exists unit] || [dict size $nets] == 0} {
    puts "Error: no nets of $::env(POWER_SCOPE) over a known duration in $::env(POWER_SAIF)"
    exit 1
}
set duration_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]

set found 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} {
        continue
    }
    lassign [dict get $nets $name] low high toggles
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    set density [expr {$toggles / $duration_ns}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    incr found
}
puts "POWER nets with simulated activity: $found of [dict size $nets] in the file"
if {$found != [dict size $nets]} {
    puts "Error: the activity holds nets that the netlist lacks"
    exit 1
}

# instances
set scene [sta::cmd_scene]
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set power [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        puts "Error: no liberty cell for [get_full_name $inst]"
        exit 1
    }
    set values [sta::instance_power $inst $scene]
    dict set power [get_full_name $inst] $values
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table

# pin activity, and every pin that the activity missed
set table [open $out/activity/pins.tsv w]
puts $table "pin\ttoggles_per_s\tduty"
set missed 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set activity [get_property $pin activity]
        set name [string map {\\ {} / .} [get_full_name $pin]]
        puts $table "$name\t[lindex $activity 0]\t[lindex $activity 1]"
        if {[lindex $activity 2] ne "user"} {
            incr missed
            if {$missed <= 20} {
                puts "POWER no activity for $name ([lindex $activity 2])"
            }
        }
    }
}
close $table
puts "POWER pins without simulated activity: $missed"

# clocks
# They are defined only now, because the power engine would take their ideal activity in
# place of the simulated one, also behind the clock gates. Here they only mark the cells
# that drive a clock. The macros' clock pins are cut first, or the clocks would run on
# through their combinational copies into the logic that they feed.
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in [concat $macro_cells prc_lane]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                set_disable_timing $pin
            }
        }
    }
}
proc clock_source {name period objects} {
    if {[llength $objects] != 1} {
        puts "Error: no single source for $name"
        exit 1
    }
    create_clock -name $name -period $period $objects
}
set period [expr {[info exists ::env(PRC_PERIOD)] ? $::env(PRC_PERIOD) : 5.882}]
clock_source clk_dsp $period [get_ports clk_dsp]
if {$level eq "prc_lane"} {
    clock_source clk_sym [expr {4 * $period}] [get_ports clk_sym]
    clock_source clk_upd [expr {2 * $period}] [get_ports clk_upd]
} else {
    clock_source clk_sym [expr {4 * $period}] [get_pins -quiet u_clock_reset.u_sym_mux.u_cell/X]
    clock_source clk_upd [expr {2 * $period}] [get_pins -quiet u_clock_reset.u_upd_mux.u_cell/X]
    clock_source clk_ring 40.0 [get_ports clk_ring]
}

# design figures
# Macros come first, then registers, then the cells that drive a clock, and the rest is
# combinational.
set group [dict create]
foreach pin [get_pins * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
        dict set group [get_full_name [$pin instance]] clock
    }
}
foreach inst [all_registers -cells] {
    dict set group [get_full_name $inst] sequential
}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in [concat $macro_cells prc_lane]} {
        dict set group [get_full_name $inst] macro
    }
}
set figures [dict create internal 0.0 switching 0.0 leakage 0.0 power 0.0 \
    sequential 0.0 clock 0.0 combinational 0.0 macro 0.0]
dict for {name values} $power {
    lassign $values internal switching leakage total
    dict set figures internal [expr {[dict get $figures internal] + 1e3 * $internal}]
    dict set figures switching [expr {[dict get $figures switching] + 1e3 * $switching}]
    dict set figures leakage [expr {[dict get $figures leakage] + 1e3 * $leakage}]
    dict set figures power [expr {[dict get $figures power] + 1e3 * $total}]
    set kind combinational
    if {[dict exists $group $name]} {
        set kind [dict get $group $name]
    }
    dict set figures $kind [expr {[dict get $figures $kind] + 1e3 * $total}]
}

set report [open $out/report.json w]
puts $report "\{\n \"top\": \"$level\",\n \"figures\": \{"
foreach key {internal switching leakage clock sequential combinational macro} {
    puts $report "  \"${key}_power_mw\": [dict get $figures $key],"
}
puts $report "  \"power_mw\": [dict get $figures power],"
puts $report "  \"workload_ns\": $duration_ns,"
puts $report "  \"unannotated_pins\": $missed\n \}\n\}"
close $report
puts "POWER $level [format %.3f [dict get $figures power]] mW over [format %.3f $duration_ns] ns"

write_verilog $out/layout/final.v
if {$missed > 0} {
    puts "Error: $missed pins have no simulated activity"
    exit 1
}
