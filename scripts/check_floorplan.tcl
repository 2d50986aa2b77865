set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
set layout $::env(CHECK_LAYOUT)
source $root/flow/ihp-sg13g2.tcl
source $root/flow/$level.cfg.tcl

# targets of the specification
set utilization_target 52.0
set utilization_floor 44.0
set aspect_target 1.6
set aspect_tolerance 0.05
set clock_centre_tolerance 20.0

set limits [read [open $root/signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> signal_top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_top_layer

# layout
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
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
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        lappend macro_list $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# utilization and aspect
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_floor}] \
    [format "%.1f%% of %.0f x %.0f um (cells %.0f um2, macros %.0f um2), placed range %.0f to %.0f%%" \
        $utilization $core_width $core_height $cell_area $macro_area $utilization_floor $utilization_target]
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "%.3f (height over width)" $aspect]

# macro placement
verdict macro_count [expr {[llength $macro_list] == [llength $macros]}] "[llength $macro_list] macros, [llength $macros] planned"
foreach macro $macro_list {
    set name [$macro getName]
    set box [box_of $macro]
    verdict "macro $name orientation" [expr {[$macro getOrient] eq $macro_orientation}] \
        "[$macro getOrient], planned $macro_orientation with the pins facing south"
    verdict "macro $name north edge" [expr {[lindex $box 3] == [$core yMax]}] \
        [format "top at %.2f um, core top at %.2f um" [um [lindex $box 3]] [um [$core yMax]]]
    set inside [expr {[lindex $box 0] >= [$core xMin] && [lindex $box 2] <= [$core xMax] && [lindex $box 1] >= [$core yMin]}]
    verdict "macro $name inside core" $inside [format "x %.2f to %.2f um" [um [lindex $box 0]] [um [lindex $box 2]]]
    verdict "macro $name fixed" [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] [$macro getPlacementStatus]

    # keep-out
    set halo [expr {round($macro_halo * $scale)}]
    set keepout [list [expr {[lindex $box 0] - $halo}] [expr {[lindex $box 1] - $halo}] \
                      [expr {[lindex $box 2] + $halo}] [expr {[lindex $box 3] + $halo}]]
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [$inst isPlaced] && [overlaps [box_of $inst] $keepout]} {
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

# routing layers and grid
set top_routing [$tech findLayer $signal_top_layer]
lassign [split $signal_layers -] lowest highest
verdict "signal layers" [expr {$highest eq $signal_top_layer}] "flow routes signals on $signal_layers, limit $signal_top_layer"
set highest_wire ""
set highest_level 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
            set highest_level [$layer getRoutingLevel]
            set highest_wire [$layer getName]
        }
    }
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
set expected_grid [lsort [list Metal1 Metal5 $supply_top_layer]]
verdict "grid layers" [expr {$grid_layers eq $expected_grid}] "straps on $grid_layers"

# scan chains
set scan_masters [dict values $scan_equivalents]
set plain_flops [dict keys $scan_equivalents]

proc clock_source {net} {
    global clock_gate_cells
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
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return [list "" 0]
}

set chained [dict create]
set chain_ok 1
set chain_notes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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
            set index [lsearch -exact $scan_domain_order $domain]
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
    if {[string match *stage1* $last_flop]} {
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
    if {![string match *stage* $name]} {
        lappend stray $name
    }
}
verdict "plain flops" [expr {[llength $stray] == 0}] \
    "[llength $synchronizers] flops left out of the chains, [llength $stray] of them not synchronizer stages [lrange $stray 0 4]"

# scan enable tree
set enable_ok 1
set worst_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
set reached 0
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
        } elseif {[[$inst getMaster] getName] ni $clock_gate_cells} {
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

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
