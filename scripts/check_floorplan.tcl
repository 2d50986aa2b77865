set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
set layout $::env(CHECK_LAYOUT)
source $root/flow/ihp-sg13g2.tcl
source $root/flow/$level.cfg.tcl

# targets of the specification
# The lane is held to its utilization and 1.6:1. The top is held to 1.5:1 (width over
# height), and its utilization is reported without a limit.
if {$level eq "prc_top"} {
    set aspect_target [expr {1 / 1.5}]
    set channel_limit 25.0
} else {
    set utilization_target 52.0
    set utilization_floor 44.0
    set aspect_target 1.6
    # A routed lane carries its tree and repair, so it is held near the 52% itself.
    if {[regexp {(route|final)} [file tail $layout]]} {
        set utilization_target 53.0
        set utilization_floor 48.0
    }
}
set aspect_tolerance 0.05
set clock_centre_tolerance 20.0
if {![info exists blocks]} {
    set blocks {}
}

set limits [read [open $root/signoff/$level$grade_suffix.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> signal_top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_top_layer

# layout
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach block $blocks {
    read_lef [dict get [block_views $block] lef]
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    global scale
    return [expr {double($value) / $scale}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macro_list {}
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        lappend macro_list $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]] && [$inst isPlaced]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        }
    }
}

# utilization and aspect
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists utilization_target]} {
    verdict utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_floor}] \
        [format "%.1f%% of %.0f x %.0f um (cells %.0f um2 with %.0f um2 of spares, macros %.0f um2), range %.0f to %.0f%%" \
            $utilization $core_width $core_height $cell_area $spare_area $macro_area $utilization_floor $utilization_target]
} else {
    puts [format "INFO  utilization: %.1f%% of %.0f x %.0f um (cells %.0f um2 with %.0f um2 of spares, blocks and macros %.0f um2)" \
        $utilization $core_width $core_height $cell_area $spare_area $macro_area]
}
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "%.3f (height over width)" $aspect]

# macro placement
if {$level eq "prc_lane"} {
    set planned [llength $macros]
    foreach macro $macro_list {
        set name [$macro getName]
        set box [box_of $macro]
        verdict "macro $name orientation" [expr {[$macro getOrient] eq $macro_orientation}] \
            "[$macro getOrient], planned $macro_orientation with the pins facing south"
        verdict "macro $name north edge" [expr {[lindex $box 3] == [$core yMax]}] \
            [format "top at %.2f um, core top at %.2f um" [um [lindex $box 3]] [um [$core yMax]]]
    }
} else {
    set planned [llength [concat $lane_names $capture_names $engine_memories]]
}
verdict macro_count [expr {[llength $macro_list] == $planned}] "[llength $macro_list] macros, $planned planned"

if {$level eq "prc_top"} {
    proc instance_under {prefix} {
        global macro_list
        foreach inst $macro_list {
            if {[$inst getName] eq $prefix || [string match $prefix.* [$inst getName]]} {
                return $inst
            }
        }
        return ""
    }

    # lanes in a row along the north edge, channels at most 25 um
    set lanes {}
    foreach name $lane_names {
        set inst [instance_under $name]
        if {$inst eq ""} {
            verdict "lane $name" 0 "not found"
            continue
        }
        lappend lanes $inst
        set box [box_of $inst]
        verdict "lane $name orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], planned R0 with the pins facing the band"
        verdict "lane $name north" [expr {[um [expr {[$core yMax] - [lindex $box 3]}]] <= $lane_margin + $row_height}] \
            [format "top %.2f um below the core top" [um [expr {[$core yMax] - [lindex $box 3]}]]]
        verdict "lane $name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    }
    set channels {}
    set row_ok 1
    for {set i 1} {$i < [llength $lanes]} {incr i} {
        set west [box_of [lindex $lanes [expr {$i - 1}]]]
        set east [box_of [lindex $lanes $i]]
        lappend channels [format %.2f [um [expr {[lindex $east 0] - [lindex $west 2]}]]]
        if {[lindex $east 1] != [lindex $west 1]} {
            set row_ok 0
        }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    verdict "lane channels" [expr {$row_ok && [tcl::mathfunc::min {*}$channels] > 0 && $widest <= $channel_limit}] \
        "channels $channels um, limit $channel_limit um, lanes [expr {$row_ok ? "in one row" : "not in one row"}]"

    # input captures along the south edge, pins facing north
    foreach name $capture_names {
        set inst [instance_under $name]
        if {$inst eq ""} {
            verdict "capture $name" 0 "not found"
            continue
        }
        set box [box_of $inst]
        verdict "capture $name orientation" [expr {[$inst getOrient] eq $capture_orientation}] \
            "[$inst getOrient], planned $capture_orientation with the pins facing north"
        verdict "capture $name south edge" [expr {[lindex $box 1] == [$core yMin]}] \
            [format "bottom at %.2f um, core bottom at %.2f um" [um [lindex $box 1]] [um [$core yMin]]]
    }

    # engine memories in the band
    set band_top [tcl::mathfunc::min {*}[lmap inst $lanes {lindex [box_of $inst] 1}]]
    foreach name $engine_memories {
        set inst [instance_under $name]
        if {$inst eq ""} {
            verdict "memory $name" 0 "not found"
            continue
        }
        set box [box_of $inst]
        verdict "memory $name" [expr {[$inst getOrient] eq $engine_memory_orientation && [lindex $box 3] < $band_top}] \
            [format "%s, top at %.2f um, band top at %.2f um" [$inst getOrient] [um [lindex $box 3]] [um $band_top]]
    }
}

# keep-out round every macro
foreach macro $macro_list {
    set name [$macro getName]
    set box [box_of $macro]
    verdict "macro $name inside core" [expr {[lindex $box 0] >= [$core xMin] && [lindex $box 2] <= [$core xMax]
        && [lindex $box 1] >= [$core yMin] && [lindex $box 3] <= [$core yMax]}] \
        [format "x %.2f to %.2f um" [um [lindex $box 0]] [um [lindex $box 2]]]
    verdict "macro $name fixed" [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] [$macro getPlacementStatus]
    set halo [expr {round($macro_halo * $scale)}]
    set keepout [list [expr {[lindex $box 0] - $halo}] [expr {[lindex $box 1] - $halo}] \
                      [expr {[lindex $box 2] + $halo}] [expr {[lindex $box 3] + $halo}]]
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [$inst isPlaced] && ![$inst isBlock] && [overlaps [box_of $inst] $keepout]} {
            lappend intruders [$inst getName]
        }
    }
    verdict "macro $name keep-out" [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $macro_halo um [lrange $intruders 0 4]"
    set rows_inside 0
    foreach row [$block getRows] {
        if {[overlaps [box_of $row] $keepout]} {
            incr rows_inside
        }
    }
    verdict "macro $name rows cut" [expr {$rows_inside == 0}] "$rows_inside rows reach into the keep-out"
}

# pins
proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return none
}

if {$level eq "prc_lane"} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set off_edge {}
    set positions [dict create]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend off_edge [$bterm getName]
            continue
        }
        set box [[lindex $pins 0] getBBox]
        if {[$box yMin] != [$die yMin]} {
            lappend off_edge [$bterm getName]
        }
        dict set positions [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    verdict "pins south" [expr {[llength $off_edge] == 0}] "[dict size $positions] signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"

    set worst_clock 0.0
    foreach clock $clock_ports {
        set distance [um [expr {abs([dict get $positions $clock] - $centre)}]]
        set worst_clock [expr {max($worst_clock, $distance)}]
    }
    verdict "clock pins centred" [expr {$worst_clock <= $clock_centre_tolerance}] \
        [format "farthest clock pin %.1f um from the centre line" $worst_clock]

    set beside {}
    set others {}
    foreach {name x} $positions {
        set side [expr {$x < $centre ? "west" : "east"}]
        set distance [expr {abs($x - $centre)}]
        if {[string match bc_* $name]} {
            dict lappend beside $side $distance
        } elseif {[regexp {^(rot|tap|cap|out)_} $name]} {
            dict lappend others $side $distance
        }
    }
    set bc_ok 1
    foreach side [dict keys $beside] {
        if {[dict exists $others $side]
                && [tcl::mathfunc::max {*}[dict get $beside $side]] > [tcl::mathfunc::min {*}[dict get $others $side]]} {
            set bc_ok 0
        }
    }
    verdict "bc_ pins beside the clocks" $bc_ok "no data pin lies between the clocks and the bc_ pins"
}

if {$level eq "prc_top"} {
    # each port on the edge that its group names
    set planned_edge [dict create]
    foreach {edge anchor groups} $pin_sides {
        foreach {group patterns} $groups {
            foreach pattern $patterns {
                foreach bterm [$block getBTerms] {
                    if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
                        dict set planned_edge [$bterm getName] $edge
                    }
                }
            }
        }
    }
    set wrong {}
    set positions [dict create]
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        set name [$bterm getName]
        set pins [$bterm getBPins]
        set edge none
        if {[llength $pins] > 0} {
            set box [[lindex $pins 0] getBBox]
            set edge [edge_of $box]
            dict set positions $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        if {![dict exists $planned_edge $name] || [dict get $planned_edge $name] ne $edge} {
            lappend wrong "$name on $edge"
        }
    }
    verdict "pin sides" [expr {[llength $wrong] == 0}] "$signal_pins signal pins, [llength $wrong] off their planned edge [lrange $wrong 0 4]"

    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set distance [um [expr {abs([lindex [dict get $positions $centre_pin] 0] - $centre)}]]
    verdict "$centre_pin centred" [expr {$distance <= $clock_centre_tolerance}] \
        [format "%.1f um from the centre line" $distance]

    # ring pins over their channel
    set west_box [box_of [instance_under [lindex $ring_channel 0]]]
    set east_box [box_of [instance_under [lindex $ring_channel 1]]]
    set channel_centre [expr {([lindex $west_box 2] + [lindex $east_box 0]) / 2.0}]
    set ring_x {}
    foreach {name position} $positions {
        if {[string match ring_* $name]} {
            lappend ring_x [lindex $position 0]
        }
    }
    set ring_mean [expr {[tcl::mathop::+ {*}$ring_x] / [llength $ring_x]}]
    set offset [um [expr {abs($ring_mean - $channel_centre)}]]
    verdict "ring pins over their channel" [expr {$offset <= $clock_centre_tolerance}] \
        [format "ring pins centred %.1f um from the channel between %s" $offset [join $ring_channel " and "]]
}

# routing layers and grid
set top_routing [$tech findLayer $signal_top_layer]
lassign [split $signal_layers -] lowest highest
verdict "signal layers" [expr {$highest eq $signal_top_layer}] "flow routes signals on $signal_layers, limit $signal_top_layer"
set highest_wire ""
set highest_level 0
# OpenDB's Tcl has no walk of a net's wire shapes, so a routed stage is read from the DEF
# written beside its database.
set routed_def "[file rootname $::env(CHECK_LAYOUT)].def"
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![file exists $routed_def]} {
        verdict "signal wiring" 0 "routed database without its DEF $routed_def"
    }
    set stream [open $routed_def]
    set in_nets 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets} {
            foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
                set layer [$tech findLayer $layer_name]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
                    set highest_level [$layer getRoutingLevel]
                    set highest_wire $layer_name
                }
            }
        }
    }
    close $stream
}
verdict "signal wiring" [expr {$highest_level <= [$top_routing getRoutingLevel]}] \
    "highest signal wire [expr {$highest_wire eq "" ? "none yet" : $highest_wire}]"

set supply_layers {}
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend grid_layers [[$sbox getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set grid_layers [lsort -unique $grid_layers]
verdict "supply pins" [expr {$supply_layers eq [list $supply_top_layer]}] "on $supply_layers"
set expected_grid [lsort -unique [list Metal1 Metal5 TopMetal1 $supply_top_layer]]
verdict "grid layers" [expr {$grid_layers eq $expected_grid}] "straps on $grid_layers"

# scan chains
set scan_masters [dict values $scan_equivalents]
set plain_flops [dict keys $scan_equivalents]

if {![info exists scan_groups]} {
    set scan_groups [list 0 $scan_chains $scan_domain_order]
}
if {![info exists scan_clock_roots]} {
    set scan_clock_roots {}
}
if {![info exists scan_kept_plain]} {
    set scan_kept_plain {}
}

proc clock_source {net} {
    global clock_gate_cells scan_clock_roots
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[dict exists $scan_clock_roots [$driver getName]]} {
            return [dict get $scan_clock_roots [$driver getName]]
        }
        set input [expr {[[$driver getMaster] getName] in $clock_gate_cells ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# the next chain element behind a net, through the buffers and inverters that repair added
proc next_in_chain {net port_name} {
    global scan_masters lockup_latch
    set pending [list [list $net 0]]
    for {set visited 0} {$visited < 256 && [llength $pending] > 0} {incr visited} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port_name] >= 0} {
            return [list port $inverted]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_latch)} {
                return [list $inst $inverted]
            }
            if {$pin ne "A"} {
                continue
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return [list "" 0]
}

set chained [dict create]
set chain_of [dict create]
set chain_ok 1
set chain_notes {}
set chain_domains [dict create]
foreach {first_port chain_count group_domains} $scan_groups {
    for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
        dict set chain_domains $chain $group_domains
    }
}
dict for {chain chain_order} $chain_domains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set order_index 0
    set previous_domain ""
    set last_flop ""
    set finished 0
    set inversions 0
    unset -nocomplain lockup_pending
    for {set step 0} {$step < 4 * $scan_chain_limit} {incr step} {
        if {$net eq "NULL"} {
            break
        }
        lassign [next_in_chain $net "scan_out\[$chain\]"] inst inverted
        incr inversions $inverted
        if {$inst eq "port"} {
            set finished 1
            break
        }
        if {$inst eq ""} {
            break
        }
        set master [[$inst getMaster] getName]
        if {$master eq $lockup_latch} {
            set lockup_pending 1
        } elseif {$master in $scan_masters} {
            set domain [clock_source [[$inst findITerm CLK] getNet]]
            set index [lsearch -exact $chain_order $domain]
            if {$index < $order_index} {
                set chain_ok 0
                lappend chain_notes "chain $chain goes back to $domain at [$inst getName]"
            }
            if {$index < 0} {
                set chain_ok 0
                lappend chain_notes "[$inst getName] in chain $chain is clocked from '$domain'"
            }
            if {$previous_domain ne "" && $domain ne $previous_domain && ![info exists lockup_pending]} {
                set chain_ok 0
                lappend chain_notes "chain $chain changes from $previous_domain to $domain without a lockup latch"
            }
            unset -nocomplain lockup_pending
            set order_index $index
            set previous_domain $domain
            dict incr chained [$inst getName]
            dict set chain_of [$inst getName] $chain
            set last_flop [$inst getName]
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$finished} {
        set chain_ok 0
        lappend chain_notes "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > $scan_chain_limit || $length == 0} {
        set chain_ok 0
        lappend chain_notes "chain $chain holds $length flops"
    }
    if {[regexp {(^|\.)stage1(\W|$)} $last_flop]} {
        set chain_ok 0
        lappend chain_notes "chain $chain ends on $last_flop"
    }
    lappend chain_notes "chain $chain: $length flops, $inversions inverting links"
}

set unchained {}
set synchronizers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters && ![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
    if {$master in $plain_flops} {
        lappend synchronizers [$inst getName]
    }
    if {[dict exists $chained [$inst getName]] && [dict get $chained [$inst getName]] > 1} {
        set chain_ok 0
        lappend chain_notes "[$inst getName] sits in more than one chain"
    }
}
verdict "scan chains" [expr {$chain_ok && [llength $unchained] == 0}] \
    "[join $chain_notes {; }]; [llength $unchained] scan flops outside the chains [lrange $unchained 0 4]"
set stray {}
foreach name $synchronizers {
    set kept [string match *stage* $name]
    foreach pattern $scan_kept_plain {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {!$kept} {
        lappend stray $name
    }
}
verdict "plain flops" [expr {[llength $stray] == 0}] \
    "[llength $synchronizers] flops left out of the chains, [llength $stray] of them neither synchronizer stages nor listed [lrange $stray 0 4]"

# scan enable tree
set enable_ok 1
set worst_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
set reached 0
set enabled [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
            incr reached
            dict set enabled [$inst getName] 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
set scan_flops [dict size $chained]
verdict "scan_en tree" [expr {$reached == $scan_flops + [llength $unchained] && $worst_fanout <= $fanout_limit}] \
    "reaches $reached scan enables, largest fan-out $worst_fanout (limit $fanout_limit)"

# spare cells
# Each group of the level's rule holds its kinds of cell, and every spare is LOCKED and,
# but for the flop, dont_touch. A spare is in use only where the used list of a change
# in metal (SPARE_USED) names it. A free spare is wired as placed, with its inputs on its
# own group's ties and its output open. A used one has its output on a net and at least
# one input on a driven net off the ties.
# up to five names of a list, after a space
proc examples {names} {
    return [expr {[llength $names] > 0 ? " [lrange $names 0 4]" : ""}]
}

set used [dict create]
set used_list none
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_list $::env(SPARE_USED)
    set stream [open $used_list]
    while {[gets $stream line] >= 0} {
        if {![string match #* $line] && [string trim $line] ne ""} {
            dict set used [lindex [split $line \t] 0] [lindex [split $line \t] 3]
        }
    }
    close $stream
}

if {[lindex $spare_rule 0] eq "lane_grid"} {
    lassign $spare_rule rule columns rows
    set planned_groups {}
    for {set index 0} {$index < $columns * $rows} {incr index} {
        lappend planned_groups [format g%02d $index]
    }
} else {
    set planned_groups [dict keys $spare_sites]
}
set group_kinds [dict create]
foreach {kind master count} $spare_group_cells {
    dict set group_kinds $kind [list $master $count]
}
set combinational [dict keys $group_kinds]
dict set group_kinds flop [list $spare_flop 1]
dict set group_kinds tiehi [list [lindex $tie_high 0] 1]
dict set group_kinds tielo [list [lindex $tie_low 0] 2]
if {$spare_diodes > 0} {
    dict set group_kinds diode [list $diode_cell $spare_diodes]
}
set loose_diodes [dict create]
foreach {name anchor count} $spare_extra_diodes {
    dict set loose_diodes $name $count
}

set spares [dict create]
set misnamed {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
        dict lappend spares $group [list $kind $inst]
    } else {
        lappend misnamed [$inst getName]
    }
}
set found_groups [lmap group [dict keys $spares] {
    expr {[dict exists $loose_diodes $group] ? [continue] : $group}
}]
set missing_groups [lmap group $planned_groups {expr {$group in $found_groups ? [continue] : $group}}]
set unplanned_groups [lmap group $found_groups {expr {$group in $planned_groups ? [continue] : $group}}]
verdict "spare groups" [expr {[llength $missing_groups] == 0 && [llength $unplanned_groups] == 0 && [llength $misnamed] == 0}] \
    "[llength $found_groups] groups of [llength $planned_groups] by the rule '$spare_rule', [llength $missing_groups] missing[examples $missing_groups], [llength $unplanned_groups] unplanned[examples $unplanned_groups], [llength $misnamed] spares misnamed[examples $misnamed]"

# cells by kind and master
set content_notes {}
dict for {group members} $spares {
    set planned [expr {[dict exists $loose_diodes $group]
        ? [dict create diode [list $diode_cell [dict get $loose_diodes $group]]] : $group_kinds}]
    set counts [dict create]
    foreach member $members {
        lassign $member kind inst
        set master [[$inst getMaster] getName]
        dict incr counts $kind
        if {![dict exists $planned $kind]} {
            lappend content_notes "$group has a $kind"
        } elseif {$master ne [lindex [dict get $planned $kind] 0]} {
            lappend content_notes "[$inst getName] is $master"
        }
    }
    dict for {kind planned_kind} $planned {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$count != [lindex $planned_kind 1]} {
            lappend content_notes "$group holds $count $kind of [lindex $planned_kind 1]"
        }
    }
}
set content_plan [lmap {kind planned_kind} $group_kinds {concat [lindex $planned_kind 1] $kind}]
dict for {name count} $loose_diodes {
    lappend content_plan "$count loose diodes $name"
}
verdict "spare group cells" [expr {[llength $content_notes] == 0}] \
    "each group [join $content_plan {, }], [llength $content_notes] differences[examples $content_notes]"

# placement and dont_touch
set unlocked {}
set touchable {}
set pool_count 0
dict for {group members} $spares {
    foreach member $members {
        lassign $member kind inst
        incr pool_count
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lappend unlocked "[$inst getName] [$inst getPlacementStatus]"
        }
        if {[$inst isDoNotTouch] != ($kind ne "flop")} {
            lappend touchable "[$inst getName] dont_touch [$inst isDoNotTouch]"
        }
        if {$kind in {tiehi tielo}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
                    lappend touchable "net [[$iterm getNet] getName]"
                }
            }
        }
    }
}
verdict "spare placement" [expr {[llength $unlocked] == 0}] "$pool_count spares, [llength $unlocked] not LOCKED[examples $unlocked]"
verdict "spare dont_touch" [expr {[llength $touchable] == 0}] \
    "all spares and tie nets but the flops dont_touch, [llength $touchable] differ[examples $touchable]"

# the group's own ties
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_driven {net} {
    return [expr {[llength [$net getBTerms]] > 0 || [driver_of $net] ne "NULL"}]
}

set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set tie_notes {}
set use_notes {}
set used_spares {}
set free_count 0
set group_ties [dict create]
dict for {group members} $spares {
    dict set group_ties $group {}
    foreach member $members {
        lassign $member kind inst
        if {$kind ni {tiehi tielo}} {
            continue
        }
        regexp {_(\d+)$} [$inst getName] -> index
        set planned_net spare_${group}_tie_[string range $kind 3 end]$index
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [$net getName] ne $planned_net} {
            lappend tie_notes "[$inst getName] does not drive $planned_net"
        } else {
            dict lappend group_ties $group $net
        }
    }
}
set listed [dict keys $used]
dict for {group members} $spares {
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        set listed [lsearch -all -inline -not -exact $listed $name]
        if {[dict exists $used $name]} {
            lappend used_spares $name
        } else {
            incr free_count
        }
        if {$kind eq "diode"} {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    set net [$iterm getNet]
                }
            }
            if {[dict exists $used $name] && $net eq "NULL"} {
                lappend use_notes "$name used and open"
            } elseif {![dict exists $used $name] && $net ne "NULL"} {
                lappend tie_notes "$name free and on [$net getName]"
            }
            continue
        }
        if {$kind ni $combinational} {
            continue
        }
        set outputs {}
        set off_tie {}
        set open {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[$iterm getNet] ne "NULL"} {
                    lappend outputs $pin
                }
            } elseif {[$iterm getNet] eq "NULL"} {
                lappend open $pin
            } elseif {[$iterm getNet] ni [dict get $group_ties $group]} {
                if {[is_driven [$iterm getNet]]} {
                    lappend off_tie $pin
                } else {
                    lappend open $pin
                }
            }
        }
        if {[dict exists $used $name]} {
            if {[llength $outputs] == 0 || [llength $off_tie] == 0 || [llength $open] > 0} {
                lappend use_notes "$name used with [llength $outputs] outputs on a net, [llength $off_tie] inputs on driven nets\
                    off the ties[expr {[llength $open] > 0 ? ", [join $open ,] open or undriven" : ""}]"
            }
        } elseif {[llength $outputs] > 0} {
            lappend tie_notes "$name free and driving a net, not in the used list"
        } elseif {[llength [concat $off_tie $open]] > 0} {
            lappend tie_notes "$name [join [concat $off_tie $open] ,] off its ties"
        }
    }
}
foreach name $listed {
    lappend use_notes "$name of the used list is not a spare"
}
verdict "spare inputs on ties" [expr {[llength $tie_notes] == 0}] \
    "$free_count free spares held to their group's ties with outputs open,\
    [llength $tie_notes] faults[examples $tie_notes]"
verdict "spare use" [expr {[llength $use_notes] == 0}] \
    "[llength $used_spares] spares used and $free_count free (used list $used_list), the used ones wired into the\
    logic, [llength $use_notes] faults[examples $use_notes]"

# the spare flops
# The clock is traced up the tree's buffers, inverters and delay cells to a port or a
# root cell of spare_clock_roots, and a clock gate on the way fails.
proc spare_clock {inst} {
    global spare_clock_roots clock_gate_cells
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "no driver"
        }
        if {[dict exists $spare_clock_roots [$driver getName]]} {
            return [dict get $spare_clock_roots [$driver getName]]
        }
        set master [[$driver getMaster] getName]
        if {$master in $clock_gate_cells} {
            return "the gate [$driver getName]"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return "[$driver getName] ($master)"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "no source"
}

set clock_notes {}
set reset_notes {}
set data_notes {}
set used_flops {}
set scan_notes {}
set flop_domains [dict create]
dict for {group members} $spares {
    foreach member $members {
        lassign $member kind inst
        if {$kind ne "flop"} {
            continue
        }
        set name [$inst getName]
        set domain [spare_clock $inst]
        if {$domain in $spare_domains} {
            dict incr flop_domains $domain
        } else {
            lappend clock_notes "$name clocked from $domain"
        }
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL"} {
            lappend reset_notes "$name reset open"
        } elseif {[llength [$reset getBTerms]] == 0 && ([driver_of $reset] eq "NULL"
                || [[[driver_of $reset] getMaster] getName] in $tie_masters)} {
            lappend reset_notes "$name reset on [$reset getName]"
        }
        set output [[$inst findITerm Q] getNet]
        set flop_used 0
        foreach iterm [expr {$output eq "NULL" ? {} : [$output getITerms]}] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {!([$iterm isOutputSignal] || ($pin eq "SCD" && $master in $scan_masters)
                    || ($pin eq "D" && $master eq $lockup_latch)
                    || ($pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]))} {
                set flop_used 1
            }
        }
        set data [[$inst findITerm D] getNet]
        if {[dict exists $used $name]} {
            lappend used_flops $name
            if {$data eq "NULL" || $data in [dict get $group_ties $group] || ![is_driven $data]} {
                lappend data_notes "$name used with D on [expr {$data eq "NULL" ? "no net" : [$data getName]}]"
            }
        } elseif {$flop_used} {
            lappend data_notes "$name free and Q driving logic beside its scan path, not in the used list"
        } elseif {$data ni [dict get $group_ties $group]} {
            lappend data_notes "$name D off its ties"
        }
        set scan_in [[$inst findITerm SCD] getNet]
        if {![dict exists $enabled $name]} {
            lappend scan_notes "$name SCE off the scan_en tree"
        }
        if {$scan_in eq "NULL" || ([llength [$scan_in getBTerms]] == 0 && [driver_of $scan_in] eq "NULL")} {
            lappend scan_notes "$name SCD undriven"
        }
        if {![dict exists $chain_of $name]} {
            lappend scan_notes "$name in no chain"
        } else {
            set chain [dict get $chain_of $name]
            if {[lindex [next_in_chain [[$inst findITerm Q] getNet] "scan_out\[$chain\]"] 0] eq ""} {
                lappend scan_notes "$name Q reaches neither a flop nor scan_out\[$chain\]"
            }
        }
    }
}
set flop_count [llength [concat {*}[lmap {group members} $spares {lsearch -all -index 0 $members flop}]]]
set by_domain [join [lmap domain [lsort [dict keys $flop_domains]] {format "%d on %s" [dict get $flop_domains $domain] $domain}] ", "]
verdict "spare flop clocks" [expr {[llength $clock_notes] == 0}] \
    "$flop_count flops, $by_domain from ungated nets, [llength $clock_notes] faults[examples $clock_notes]"
verdict "spare flop resets" [expr {[llength $reset_notes] == 0}] \
    "$flop_count flops with RESET_B on a driven net that no tie drives, [llength $reset_notes] faults[examples $reset_notes]"
verdict "spare flop data" [expr {[llength $data_notes] == 0}] \
    "$flop_count flops, [llength $used_flops] used with D on a driven net[examples $used_flops] and the others with D on\
    their group's ties, [llength $data_notes] faults[examples $data_notes]"
verdict "spare flop scan" [expr {[llength $scan_notes] == 0}] \
    "$flop_count flops with SCE on the scan_en tree, SCD driven and Q on to the next chain element, [llength $scan_notes] faults[examples $scan_notes]"

# pool area
set core_area [expr {$core_width * $core_height}]
verdict "spare pool" [expr {$spare_count == $pool_count && $pool_count > 0}] \
    [format "%d cells, %.0f um2 or %.2f%% of the core, %d of them placed and counted in the utilization" \
        $pool_count $spare_area [expr {100.0 * $spare_area / $core_area}] $spare_count]

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
