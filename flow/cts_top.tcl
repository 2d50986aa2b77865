source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

read_corner_views
read_db $results/place.odb
set_mode $main_mode
read_constraints
routing_layers
run_hook cts_pre

# clock block as built
# The divided clocks pass through the divider registers, which are also data path
# cells. Resized by timing repair, they would move clk_sym and clk_upd after balancing.
set_dont_touch [get_cells {u_clock_reset.u_*_mux.* u_clock_reset.u_balance.* u_clock_reset.*_div*}]

# port buffers
buffer_ports
detailed_placement

# long wires
# The band's units sit up to 1.5 mm apart, and some of their nets were left unbuffered
# over a millimetre, where sign-off's slow extraction found the serializer 0.5 ns later
# than the flow's estimate. Repair buffers every net longer than the limit.
# The smallest buffers are kept out of this repair: chains of them on millimetre nets
# were the slow corner's worst paths.
# Slews are held to a share of the library's 2.5 ns limit: on the serializer's select
# nets, slews of 1.4 to 2.1 ns made the delay so sensitive to capacitance that sign-off's
# slow extraction read 0.42 ns more than the flow's estimate.
estimate_parasitics -placement
set_dont_use $repeater_dont_use
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# sites of each tree
# The lanes' clock pins leave the tree at its source, each on a trunk of its own, and the
# top's own sinks hang behind one buffer, so that the two sites can be delayed apart. The
# bypass muxes stay on the source net, because in shift mode they take the root there.
# clk_ring is delayed like the others although it is asynchronous in functional mode: in
# shift mode its registers exchange data with the register file on one scan clock.
set tree_sources {
    clk_dsp  u_clock_reset.u_balance.u_cell/X
    clk_sym  u_clock_reset.u_sym_mux.u_cell/X
    clk_upd  u_clock_reset.u_upd_mux.u_cell/X
    clk_ring u_clock_reset.u_ring_mux.u_cell/X
}
set reference_corner [lindex $timing_corners 0]

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

set top_buffers {}
set trunk_buffers {}
set trunk_pins {}
foreach {clock source} $tree_sources {
    set driver [[block] findITerm $source]
    lassign [location_of $driver] x y
    set net [$driver getNet]
    set top_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $driver || [string match u_clock_reset.*_mux.* [$inst getName]]} {
            continue
        }
        if {[is_macro $inst] && [$inst getName] in $lane_names} {
            set buffer [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [get_pins [$inst getName]/$clock] \
                -location [list $x [expr {$y + 10.0}]] -buffer_name ${clock}_trunk_[$inst getName] \
                -net_name ${clock}_trunk_[$inst getName]]
            lappend trunk_pins $clock [$inst getName]/$clock
            dict set trunk_buffers [$inst getName]/$clock [sta::sta_to_db_inst $buffer]
            continue
        }
        lappend top_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $top_loads \
        -location [list $x [expr {$y + 20.0}]] -buffer_name ${clock}_top -net_name ${clock}_top]
    dict set top_buffers $clock [sta::sta_to_db_inst $buffer]
}

# trunks on the upper layers
proc pin_net {pin} {
    return [[[block] findITerm $pin] getNet]
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

dict for {pin trunk} $trunk_buffers {
    set_net_routing -layers Metal5-$clock_trunk_layer [get_nets [[output_net $trunk] getName]]
}

# the top's own trees
# No skew on purpose: with the lanes' views of release 1.3 the builder spent 0.28 ns of
# it on the top's clk_dsp tree, which put the serializer's toggle sample 0.11 ns past the
# insertion window.
estimate_parasitics -placement
set tree_nets [lmap buffer [dict values $top_buffers] {[output_net $buffer] getName}]
clock_tree_synthesis -clk_nets $tree_nets \
    -sink_clustering_size $fanout_limit -max_skew $clock_max_skew -may_skew 0
set ::clock_tree_built 1
estimate_parasitics -placement
puts [join [insertion_summary] \n]

# sites measured on global routes
# The placement estimate reads the trunks on TopMetal1 and the trees up to 0.3 ns slower
# than their routes, by a different amount on each trunk, so the delay is set on global
# routes. The short nets of the delay chains are estimated by placement.
global_route
proc estimate_clock_wires {} {
    estimate_parasitics -global_routing
}
estimate_clock_wires
puts [join [insertion_summary] \n]

# arrival at each site
# The dividers and their synchronizer are clocked at the root and are no part of any site.
proc in_root_group {pin} {
    return [expr {[string match u_clock_reset.*_div* $pin] || [string match u_clock_reset.u_root_sync.* $pin]}]
}

proc top_mean {clock} {
    global reference_corner lane_names
    lassign [clock_arrivals $clock $reference_corner] registers macro_pins
    set times {}
    dict for {pin time} [dict merge $registers $macro_pins] {
        if {[in_root_group $pin] || [lindex [split $pin /] 0] in $lane_names} {
            continue
        }
        lappend times $time
    }
    return [mean_of $times]
}

proc pin_arrival {clock pin} {
    global reference_corner
    with_output_to_variable text [list report_arrival -scene $reference_corner -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# insertion inside a lane
# The lane's slow view gives the delay from each clock pin to its registers as a table
# over the pin's slew. The entry at 0.174 ns is taken, near the slew of a trunk at the
# far end of its wire.
proc lane_insertion {clock} {
    global blocks
    set view [open [dict get [block_views [lindex $blocks 0]] slow]]
    set text [read $view]
    close $view
    set start [string first "pin(\"$clock\")" $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $start]
        regexp -start $at {values\("([^"]+)"\)} $text -> row
        lappend values [lindex [split $row ,] 4]
    }
    return [mean_of $values]
}

# delay chains
# Cells go in one at a time, the longest that does not pass the target, each tried and
# taken out again if it overshoots. A cell's delay depends on its place and its load,
# so it is measured on legal sites, not taken from the library.
proc take_out_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    estimate_clock_wires
}

proc delay_to {name target measure insert} {
    global clock_balance_cells clock_balance_tolerance
    set added {}
    set arrival [{*}$measure]
    while {$target - $arrival > $clock_balance_tolerance && [llength $added] < 60} {
        set kept ""
        foreach cell $clock_balance_cells {
            set buffer [insert_buffer -buffer_cell $cell -buffer_name ${name}_delay -net_name ${name}_delay {*}[{*}$insert]]
            estimate_clock_wires
            if {[{*}$measure] <= $target + $clock_balance_tolerance} {
                detailed_placement
                estimate_clock_wires
                set trial [{*}$measure]
                if {$trial <= $target + $clock_balance_tolerance} {
                    set kept $cell
                    set arrival $trial
                    lappend ::balance_buffers $buffer
                    break
                }
            }
            take_out_buffer [sta::sta_to_db_inst $buffer]
        }
        if {$kept eq ""} {
            break
        }
        lappend added $kept
    }
    puts [format "clock balance: %s at %.3f ns against %.3f ns, %d cells" $name $arrival $target [llength $added]]
}

# Each chain stands in front of its site's large buffer, which keeps the edge sharp on
# the long wires behind it.
proc input_pin_of {buffer} {
    return [get_pins [$buffer getName]/A]
}

proc top_insert {clock} {
    return [list -load_pins [input_pin_of [dict get $::top_buffers $clock]]]
}

proc lane_insert {pin} {
    return [list -load_pins [input_pin_of [dict get $::trunk_buffers $pin]]]
}

# one pass over every site
# The memories' clock pins are delayed to their own tree's registers, which the tree
# reaches up to 0.3 ns later.
proc balance_sites {} {
    global tree_sources trunk_pins clock_insertion_target reference_corner lane_names lane_pin_offsets
    foreach {clock source} $tree_sources {
        delay_to ${clock}_top $clock_insertion_target [list top_mean $clock] [list top_insert $clock]
    }
    foreach {clock pin} $trunk_pins {
        set target [expr {$clock_insertion_target - [lane_insertion $clock] + [dict get $lane_pin_offsets $clock]}]
        delay_to [string map {/ _} $pin] $target [list pin_arrival $clock $pin] [list lane_insert $pin]
    }
    foreach {clock source} $tree_sources {
        lassign [clock_arrivals $clock $reference_corner] registers macro_pins
        set target [top_mean $clock]
        dict for {pin time} $macro_pins {
            if {[lindex [split $pin /] 0] in $lane_names} {
                continue
            }
            delay_to [string map {. _ / _} $pin] $target [list pin_arrival $clock $pin] \
                [list list -load_pins [get_pins $pin]]
        }
    }
}

set balance_buffers {}

# chains at a driver, ahead of all its loads
proc driver_insert {pin} {
    set driver [[block] findITerm $pin]
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [list -load_pins $loads]
}

# common delay at the root
# The three clocks part at the dividers, so on-chip variation counts in full on every
# path between them from there on. A delay ahead of the dividers is shared by all three
# and credited back by the timer, which leaves each site a shorter delay of its own.
set root_cells [get_cells {u_clock_reset.u_balance.* u_clock_reset.*_div*}]
unset_dont_touch $root_cells
delay_to clk_root $clock_common_delay [list pin_arrival clk_dsp u_clock_reset.u_balance.u_cell/A] \
    [list driver_insert u_clock_reset.u_root_mux.u_cell/X]
set_dont_touch $root_cells

# balancing delay on clk_dsp
# In shift mode the bypass muxes take the root after u_balance, where in functional mode
# they take the divider outputs. Cells after u_balance bring the first to the second, so
# that the trees stay matched in both modes.
set bypass_muxes [get_cells u_clock_reset.u_*_mux.*]
unset_dont_touch $bypass_muxes
delay_to clk_dsp_balance [pin_arrival clk_dsp u_clock_reset.u_sym_mux.u_cell/A0] \
    [list pin_arrival clk_dsp u_clock_reset.u_sym_mux.u_cell/A1] \
    [list driver_insert u_clock_reset.u_balance.u_cell/X]

# ring port delay
# In shift mode the ring mux takes the root after the common and balancing delays, and
# in functional mode the clk_ring pin. A chain on the pin side brings the second to the
# first, so that the ring's own site delay serves both modes and its registers stay near
# the others' insertion in shift mode too.
delay_to clk_ring_port [pin_arrival clk_dsp u_clock_reset.u_ring_mux.u_cell/A1] \
    [list pin_arrival clk_ring u_clock_reset.u_ring_mux.u_cell/A0] \
    [list list -load_pins [get_pins u_clock_reset.u_ring_mux.u_cell/A0]]
set_dont_touch $bypass_muxes

# sites, twice
# The second pass, on fresh global routes, takes up what the delay cells changed in the
# routes around them. It can only add delay.
balance_sites
global_route
estimate_clock_wires
balance_sites

foreach buffer $balance_buffers {
    set_dont_touch $buffer
}
foreach buffer [concat [dict values $trunk_buffers] [dict values $top_buffers]] {
    set_dont_touch [get_cells [$buffer getName]]
}

# balanced nets
# The nets that the clock cells drive, from the root to each site's large buffer, are
# held as well. The repair after the tree otherwise splits the clk_dsp net behind the
# balancing chain for fanout, and its buffer delayed two lanes' clk_dsp pins and the
# top's own clk_dsp tree by 0.1 ns. The port nets ahead of the chains stay free, so that
# the router can put diodes on clk_ring's wire from the north edge.
set balanced_pins [get_pins {u_clock_reset.u_*_mux.u_cell/X u_clock_reset.u_balance.u_cell/X}]
foreach buffer [concat $balance_buffers \
    [lmap buffer [concat [dict values $trunk_buffers] [dict values $top_buffers]] {get_cells [$buffer getName]}]] {
    lappend balanced_pins [get_pins -of_objects $buffer -filter "direction == output"]
}
foreach pin $balanced_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set_dont_touch $net
    }
}
detailed_placement
estimate_clock_wires
puts [join [insertion_summary] \n]

# port budgets against the built trees
read_constraints
set_propagated_clock [all_clocks]
add_test_modes

# timing repair on global routes
# The placement estimate would show the trunks late and ask for hold cells that the
# routed design does not need.
global_route
estimate_clock_wires
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
setup_repair_after_wires
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

run_hook cts_post
save_stage cts
write_def $results/cts.def

file mkdir $results/reports
global_route
estimate_clock_wires
report_stage cts
check_routing_constraints $results/reports/cts_constraints.rpt
