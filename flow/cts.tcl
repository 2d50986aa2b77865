source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

read_corner_views
read_db $results/place.odb
set_mode $main_mode
read_constraints
routing_layers
run_hook cts_pre

# port buffers
# Every port that switches meets a buffer of its own, so that the top sees one small pin
# load and the lane one known driver.
buffer_ports
detailed_placement

# clock trees
# Each clock port gets its own tree. The kit's fanout limit of 8 binds the leaves too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $fanout_limit -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement
puts [join [insertion_summary] \n]

# balance the trees against each other
# Buffers go in one at a time, at a clock's root or in front of a macro clock pin, until
# the mean arrival there is within the tolerance of the latest clock's mean. A buffer's
# delay depends on where the placer puts it and on the load it takes over, so each size is
# tried and taken out again, and the one that comes nearest is kept.
set reference_corner [lindex $timing_corners 0]

proc register_mean {clock} {
    lassign [clock_arrivals $clock $::reference_corner] registers
    return [mean_of [dict values $registers]]
}

proc pin_arrival {clock pin} {
    lassign [clock_arrivals $clock $::reference_corner] registers macro_pins
    return [dict get $macro_pins $pin]
}

proc take_out_buffer {buffer} {
    set inst [sta::sta_to_db_inst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

proc add_clock_delay {name target measure insert} {
    global clock_balance_cells clock_balance_tolerance
    set added {}
    set arrival [eval $measure]
    while {abs($target - $arrival) > $clock_balance_tolerance && [llength $added] < 16} {
        set best ""
        set best_error [expr {abs($target - $arrival)}]
        foreach cell $clock_balance_cells {
            set buffer [insert_buffer -buffer_cell $cell -buffer_name ${name}_delay \
                -net_name ${name}_delay {*}$insert]
            estimate_parasitics -placement
            set error [expr {abs($target - [eval $measure])}]
            take_out_buffer $buffer
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        if {$best eq ""} {
            break
        }
        lappend ::balance_buffers [insert_buffer -buffer_cell $best -buffer_name ${name}_delay \
            -net_name ${name}_delay {*}$insert]
        estimate_parasitics -placement
        set arrival [eval $measure]
        lappend added $best
    }
    puts [format "clock balance: %s, %.3f ns against %.3f ns, buffers %s" $name $arrival $target $added]
}

set balance_buffers {}
set target 0.0
foreach clock $clock_ports {
    set target [expr {max($target, [register_mean $clock])}]
}
foreach clock $clock_ports {
    set root_net [[[block] findBTerm $clock] getNet]
    add_clock_delay ${clock}_root $target [list register_mean $clock] [list -net [$root_net getName]]
}
foreach clock $clock_ports {
    lassign [clock_arrivals $clock $reference_corner] registers macro_pins
    foreach pin [dict keys $macro_pins] {
        set name [string map {. _ / _} $pin]
        add_clock_delay $name $target [list pin_arrival $clock $pin] [list -load_pins [get_pins $pin]]
    }
}
foreach buffer $balance_buffers {
    set_dont_touch $buffer
}
detailed_placement

# port budgets against the built trees
read_constraints
set_propagated_clock [all_clocks]
add_test_modes
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# area recovery
# The 170 MHz lane must take its spare pool within its outline, so cells on paths with
# slack to spare are sized down before the hold repair.
if {[info exists area_recovery] && $area_recovery} {
    repair_timing -recover_power 100
}
repair_hold
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

run_hook cts_post
save_stage cts
write_def $results/cts.def

file mkdir $results/reports
estimate_parasitics -placement
report_stage cts
check_routing_constraints $results/reports/cts_constraints.rpt
