proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} base
    return $base
}

proc unique_name {base} {
    global eco_name_count
    incr eco_name_count
    while {[[block] findNet ${base}_$eco_name_count] ne "NULL" || [[block] findInst ${base}_$eco_name_count] ne "NULL"} {
        incr eco_name_count
    }
    return ${base}_$eco_name_count
}

proc point_instance {kind name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "changed point $name is not in the layout"
    }
    return $inst
}

proc is_signal {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# connections of every signal net, by pin name
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {format %s/%s [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]}]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# combinational cells whose outputs reach nothing
proc unloaded_cells {} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            if {[$iterm getNet] ne "NULL" && [net_sinks [$iterm getNet]] > 0} {
                set loaded 1
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend found $inst
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_place {iterm} {
    global estimated_places
    set inst [$iterm getInst]
    if {[info exists estimated_places] && [dict exists $estimated_places $inst]} {
        return [dict get $estimated_places $inst]
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [centre_of $inst]
}

proc bterm_place {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# lower left corner for a centre, inside the core
proc place_at {inst place} {
    set core [[block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {[lindex $place 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $place 1] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# places of new cells, each at the mean of the pins that it joins
# Released pins stand where they are. Pins of new cells move with them, and a pin that
# waits for a tap counts its tree's root, except for clocks.
proc estimate_places {insts} {
    global estimated_places taps fanout_limit
    set new [dict create]
    foreach inst $insts {
        dict set new $inst 1
    }
    set pending [dict create]
    foreach tap $taps {
        lassign $tap iterm root kind
        if {$kind ne "clock" && [$iterm getNet] eq "NULL" && [net_driver $root] ne "NULL"} {
            dict lappend pending [$iterm getInst] [iterm_place [net_driver $root]]
        }
    }
    set neighbours [dict create]
    foreach inst $insts {
        set fixed [expr {[dict exists $pending $inst] ? [dict get $pending $inst] : {}}]
        set moving {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![is_signal $iterm]} {
                continue
            }
            set others [$net getITerms]
            set large [expr {[llength $others] > $fanout_limit + 1}]
            foreach other $others {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $new $other_inst]} {
                    lappend moving $other_inst
                } elseif {!$large || [$other isOutputSignal]} {
                    lappend fixed [iterm_place $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend fixed [bterm_place $bterm]
            }
        }
        dict set neighbours $inst [list $fixed $moving]
    }

    set core [[block] getCoreArea]
    set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    foreach inst $insts {
        if {![info exists estimated_places] || ![dict exists $estimated_places $inst]} {
            dict set estimated_places $inst $centre
        }
    }
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $insts {
            lassign [dict get $neighbours $inst] fixed moving
            set points $fixed
            foreach other $moving {
                lappend points [dict get $estimated_places $other]
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set estimated_places $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        }
    }
    foreach inst $insts {
        set place [row_point [dict get $estimated_places $inst]]
        dict set estimated_places $inst $place
        place_at $inst $place
    }
}

# the nearest point of the rows, which leave out the macros and their halos
proc row_point {place} {
    global row_boxes
    if {![info exists row_boxes]} {
        set row_boxes [lmap row [[block] getRows] {
            set box [$row getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    lassign $place x y
    set best ""
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $px $py]
        }
    }
    return [lrange $best 1 2]
}

# nets that carry the root's signal through buffers, each with its sink count and whether
# it reaches register clock pins
# Clock nets count behind an even number of the tree's inverters only.
proc tap_tree {root kind} {
    set pattern [expr {$kind eq "clock" ? {^sg13g2_(buf|dlygate|inv)} : {^sg13g2_(buf|dlygate)}}]
    set found {}
    set pending [list [list $root 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $pattern $master] && [[$iterm getMTerm] getName] eq "A"} {
                set inverter [string match sg13g2_inv* $master]
                set output [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inverted ^ $inverter}]]
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                set leaf 1
            }
        }
        if {!$inverted} {
            lappend found [list $net [net_sinks $net] $leaf]
        }
    }
    return $found
}

proc net_place {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return [bterm_place [lindex [$net getBTerms] 0]]
    }
    return [iterm_place $driver]
}

# the nearest net of the root's tree with room for one more load
# Where the whole tree is full, a new buffer on the nearest net takes over the load
# nearest to the new one, so that net keeps its count. A port's own net counts as full,
# because every port meets logic through its input buffer.
proc nearest_tap {root kind place} {
    global fanout_limit buffer_cell
    set best ""
    set full ""
    foreach item [tap_tree $root $kind] {
        lassign $item net sinks leaf
        if {$kind eq "clock" && !$leaf} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            set sinks $fanout_limit
        }
        set gap [distance [net_place $net] $place]
        if {$sinks < $fanout_limit && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $net $gap]
        }
        if {$full eq "" || $gap < [lindex $full 1]} {
            set full [list $net $gap]
        }
    }
    if {$best ne ""} {
        return [lindex $best 0]
    }
    if {$kind eq "clock" || $full eq ""} {
        fail "no net of [$root getName]'s tree has room for another $kind load"
    }
    set net [lindex $full 0]
    set moved ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set gap [distance [iterm_place $iterm] $place]
        if {$moved eq "" || $gap < [lindex $moved 1]} {
            set moved [list $iterm $gap]
        }
    }
    set moved [lindex $moved 0]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer_cell] [unique_name eco_split]]
    set output [odb::dbNet_create [block] [unique_name eco_split_net]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $moved disconnect
    $moved connect $output
    set at [iterm_place $moved]
    place_at $buffer [list [expr {([lindex $at 0] + [lindex $place 0]) / 2}] [expr {([lindex $at 1] + [lindex $place 1]) / 2}]]
    puts "eco: [$net getName] is full, so eco buffer [$buffer getName] takes [plain_name [[$moved getInst] getName]]/[[$moved getMTerm] getName] and the new load"
    return $output
}

# scan chains
set scan_masters [dict values $scan_equivalents]

proc clock_domain {net} {
    global scan_clock_roots clock_gate_cells
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $scan_clock_roots [plain_name [$inst getName]]]} {
            return [dict get $scan_clock_roots [plain_name [$inst getName]]]
        }
        set input [expr {[[$inst getMaster] getName] in $clock_gate_cells ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# the next element of a chain behind a net: a scan pin, a lockup latch or a scan_out port,
# through buffers and inverters
proc chain_successor {net} {
    global scan_masters lockup_latch
    set pending [list [list $net 0]]
    for {set visited 0} {$visited < 256 && [llength $pending] > 0} {incr visited} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_latch)} {
                return [list $iterm $inverted]
            }
            if {$pin ne "A"} {
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return [list NULL 0]
}

# chains of the top's own scan groups, from their scan_in ports
proc trace_chains {} {
    global scan_groups scan_masters lockup_latch scan_chain_limit
    set chains [dict create]
    foreach {first_port chain_count group_domains} $scan_groups {
        for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
            set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
            set flops {}
            set complete 0
            for {set step 0} {$step < 4 * $scan_chain_limit && $net ne "NULL"} {incr step} {
                set element [lindex [chain_successor $net] 0]
                if {$element eq "NULL"} {
                    break
                }
                if {[string match *BTerm* $element]} {
                    set complete [expr {[$element getName] eq "scan_out\[$chain\]"}]
                    break
                }
                set inst [$element getInst]
                if {[[$inst getMaster] getName] ne $lockup_latch} {
                    lappend flops [plain_name [$inst getName]]
                }
                set net [[$inst findITerm Q] getNet]
            }
            dict set chains $chain [list [llength $flops] $complete [lindex $flops 0] [lindex $flops end]]
        }
    }
    return $chains
}

# A new flop goes into the chain link behind the nearest flop of its own clock domain,
# where that link leads straight to another flop of the domain.
proc stitch_register {inst} {
    global scan_masters released_insts
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    set place [centre_of $inst]
    set candidates {}
    foreach other [[block] getInsts] {
        if {[[$other getMaster] getName] in $scan_masters && [dict exists $released_insts [$other getName]]} {
            lappend candidates [list [distance [centre_of $other] $place] $other]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        if {[clock_domain [[$previous findITerm CLK] getNet]] ne $domain} {
            continue
        }
        lassign [chain_successor [[$previous findITerm Q] getNet]] next inverted
        if {$next eq "NULL" || [string match *BTerm* $next] || $inverted
                || [[$next getMTerm] getName] ne "SCD"
                || [clock_domain [[[$next getInst] findITerm CLK] getNet]] ne $domain} {
            continue
        }
        set link [$next getNet]
        $next disconnect
        $next connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCD] connect $link
        set enable [nearest_tap [[[block] findBTerm scan_en] getNet] scan [centre_of $inst]]
        [$inst findITerm SCE] connect $enable
        puts "eco scan: [plain_name [$inst getName]] ($domain) between [plain_name [$previous getName]] and [plain_name [[$next getInst] getName]]"
        return
    }
    fail "no chain link of $domain near [$inst getName]"
}

proc worst_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        lappend slacks [$scene name] [list \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}

# gates that feed a changed register's data pin alone go beside that register
# The gate takes the end of the register that holds its data pin, which is the end away
# from the clock pin, so the kept wiring of the old data net ends next to the gate's input
# and the clock wiring stays clear of the gate's pins.
proc place_beside_registers {points new_insts} {
    global estimated_places site_width
    set new [dict create]
    foreach inst $new_insts {
        dict set new $inst 1
    }
    set site [dbu $site_width]
    set count 0
    foreach point $points {
        lassign $point kind name pin
        set register [point_instance $kind $name]
        set data [$register findITerm $pin]
        set net [$data getNet]
        if {$net eq "NULL" || [net_sinks $net] != 1} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![dict exists $new [$driver getInst]]} {
            continue
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] isSequential]} {
            continue
        }
        set box [$register getBBox]
        lassign [iterm_place $data] data_x
        set width [[$gate getMaster] getWidth]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$data_x - [$box xMin] < [$box xMax] - $data_x} {
            set x [expr {[$box xMin] - $site - $width / 2}]
        } else {
            set x [expr {[$box xMax] + $site + $width / 2}]
        }
        dict set estimated_places $gate [list $x $y]
        place_at $gate [list $x $y]
        incr count
    }
    return $count
}

# gate area of a net's input pins
proc net_gate_area {net} {
    set area 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set model [[$iterm getMTerm] getDefaultAntennaModel]
        if {$model eq "NULL"} {
            continue
        }
        foreach item [$model getGateArea] {
            set area [expr {$area + [lindex $item 0]}]
        }
    }
    return $area
}

# the net's largest antenna ratio as a share of its limit, from the routed wiring
proc antenna_share {net report} {
    check_antennas -verbose -net [$net getName] -report_file $report
    set share 0.0
    set ratio ""
    foreach line [split [read_text $report] \n] {
        if {[regexp {^\s*(?:Partial|Cumulative) area ratio:\s*([0-9.]+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^\s*Required ratio:\s*([0-9.]+)} $line -> limit] && $ratio ne ""} {
            if {$limit > 0} {
                set share [expr {max($share, $ratio / $limit)}]
            }
            set ratio ""
        }
    }
    return $share
}

# legal places for the new cells
# Fill is taken out, every other cell is locked for the detailed placer, and the fill
# that no new cell covers goes back under its own name. Gaps left over get new fill.
proc legalize_new_cells {} {
    global fill_cells released_insts
    set fills {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    set statuses [dict create]
    set moving {}
    foreach inst [[block] getInsts] {
        if {[dict exists $released_insts [$inst getName]]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            lappend moving $inst
        }
    }

    # The detailed placer keeps cells outside a guide's box unless they belong to it, so
    # a new cell joins the guide that it stands in.
    set guides {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region ne "NULL"} {
            foreach box [$region getBoundaries] {
                lappend guides [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst $moving {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [centre_of $inst] x y
        foreach guide $guides {
            lassign $guide group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                break
            }
        }
    }
    # A free site on each side of a new cell keeps its pin access apart from the
    # neighbours' wiring, which stays as it is.
    foreach inst $moving {
        dpl::set_padding_inst $inst 2 2
    }
    set before [dict create]
    foreach inst $moving {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement
    set moves {}
    foreach inst $moving {
        lassign [dict get $before $inst] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend moves [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [$inst getName] [$inst getGroup] $x0 $y0]
    }
    foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 9] {
        lassign $move gap name group x y
        puts [format "eco placement: %s moved %.1f um from %.1f %.1f%s" $name [microns $gap] [microns $x] [microns $y] \
            [expr {$group eq "NULL" ? "" : " in guide [$group getName]"}]]
    }
    set moved [clear_pin_access $moving]
    puts "eco placement: $moved cells moved off released wiring over their pins"
    foreach inst $moving {
        dpl::set_padding_inst $inst 0 0
    }
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }

    set rows [dict create]
    foreach inst $moving {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach fill $fills {
        lassign $fill name master x y orient
        set width [[[ord::get_db] findMaster $master] getWidth]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            continue
        }
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix ECO_FILL_ $fill_cells
}

# released wiring on Metal1 and Metal2, binned on a 5 um grid
# The patch adds no wire, so the index is built once.
proc released_wiring {} {
    global released_wiring_index
    if {[info exists released_wiring_index]} {
        return $released_wiring_index
    }
    set released_wiring_index [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                set box [$shape getBox]
                lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                if {$layer ni {Metal1 Metal2}} {
                    continue
                }
                for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
                    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
                        dict lappend released_wiring_index $bx,$by $box
                    }
                }
            }
        }
    }
    return $released_wiring_index
}

# whether released wiring lies over or beside a signal pin of the cell
# Metal1 counts within its spacing of the pin, and Metal2 where it crosses the pin,
# because the router reaches such a pin through a via from Metal2.
proc pins_covered {inst} {
    set index [released_wiring]
    set near_metal1 [dbu 0.2]
    set near_metal2 [dbu 0.05]
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal1"} {
                continue
            }
            foreach {wire_layer reach} [list Metal1 $near_metal1 Metal2 $near_metal2] {
                set x1 [expr {[$rect xMin] - $reach}]
                set y1 [expr {[$rect yMin] - $reach}]
                set x2 [expr {[$rect xMax] + $reach}]
                set y2 [expr {[$rect yMax] + $reach}]
                for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
                    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
                        if {![dict exists $index $bx,$by]} {
                            continue
                        }
                        foreach box [dict get $index $bx,$by] {
                            lassign $box box_layer bx1 by1 bx2 by2
                            if {$box_layer eq $wire_layer && $bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
                                return 1
                            }
                        }
                    }
                }
            }
        }
    }
    return 0
}

# whether a stretch of a row is clear of placed cells, the cell that starts at skip aside
proc span_free {spans x1 x2 skip} {
    set index [lsearch -integer -index 0 -bisect $spans [expr {$x2 - 1}]]
    for {} {$index >= 0} {incr index -1} {
        lassign [lindex $spans $index] start end
        if {$end <= $x1} {
            break
        }
        if {$start ne $skip} {
            return 0
        }
    }
    return 1
}

# New cells whose pins lie under released wiring go to the nearest free site, with a
# site to spare on each side, where none does. A cell keeps to its guide, and a cell
# outside every guide stays outside them.
proc clear_pin_access {moving} {
    global site_width
    set site [dbu $site_width]
    set rows [dict create]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set taken [dict create]
    dict for {y -} $rows {
        dict set taken $y {}
    }
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y spans} $taken {
        dict set taken $y [lsort -integer -index 0 $spans]
    }
    set guides {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region ne "NULL"} {
            foreach box [$region getBoundaries] {
                lappend guides [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set moved 0
    foreach inst $moving {
        if {[[$inst getMaster] isBlock] || ![pins_covered $inst]} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        set orient0 [$inst getOrient]
        set width [[$inst getMaster] getWidth]
        set own [$inst getGroup]
        set candidates {}
        for {set step -20} {$step <= 20} {incr step} {
            set y [expr {$y0 + $step * $row_height}]
            if {![dict exists $rows $y]} {
                continue
            }
            for {set shift -240} {$shift <= 240} {incr shift} {
                set x [expr {$x0 + $shift * $site}]
                lappend candidates [list [expr {abs($shift) * $site + abs($step) * $row_height}] $x $y]
            }
        }
        set found 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate gap x y
            set orient ""
            foreach span [dict get $rows $y] {
                lassign $span row_x1 row_x2 row_orient
                if {$x - 2 * $site >= $row_x1 && $x + $width + 2 * $site <= $row_x2 && ($x - $row_x1) % $site == 0} {
                    set orient $row_orient
                }
            }
            if {$orient eq ""} {
                continue
            }
            if {![span_free [dict get $taken $y] [expr {$x - 2 * $site}] [expr {$x + $width + 2 * $site}] \
                    [expr {$y == $y0 ? $x0 : ""}]]} {
                continue
            }
            set centre_x [expr {$x + $width / 2}]
            set centre_y [expr {$y + $row_height / 2}]
            set guide "NULL"
            foreach item $guides {
                lassign $item group gx1 gy1 gx2 gy2
                if {$centre_x >= $gx1 && $centre_x < $gx2 && $centre_y >= $gy1 && $centre_y < $gy2} {
                    set guide $group
                }
            }
            if {$guide ne $own} {
                continue
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            if {[pins_covered $inst]} {
                continue
            }
            set spans {}
            foreach span [dict get $taken $y0] {
                if {!([lindex $span 0] == $x0 && [lindex $span 1] == $x0 + $width)} {
                    lappend spans $span
                }
            }
            dict set taken $y0 $spans
            dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] [list [list $x [expr {$x + $width}]]]]]
            set found 1
            incr moved
            break
        }
        if {!$found} {
            $inst setOrient $orient0
            $inst setLocation $x0 $y0
            puts "eco placement: no free site near [$inst getName] leaves its pins clear of released wiring"
        }
    }
    return $moved
}

# copy of a SPEF without the nets named, so that those nets keep estimated wires
proc spef_without {source target nets} {
    set skip [dict create]
    foreach net $nets {
        dict set skip $net 1
    }
    set in [open $source]
    set out [open $target w]
    set indices [dict create]
    set section ""
    set dropping 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section names
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set name [lindex $line 1]
            if {[dict exists $indices $name]} {
                set name [dict get $indices $name]
            }
            set dropping [dict exists $skip [plain_name $name]]
        } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            dict set indices $index $name
        }
        if {!$dropping} {
            puts $out $line
        }
        if {$dropping && [string match {\*END*} $line]} {
            set dropping 0
        }
    }
    close $in
    close $out
}

# parasitics: estimated wires, then the released extraction for every net that kept its pins
proc load_parasitics {released_nets spef copy} {
    set changed {}
    set now [net_signatures]
    dict for {net pins} $released_nets {
        if {![dict exists $now $net] || [dict get $now $net] ne $pins} {
            lappend changed [plain_name $net]
        }
    }
    spef_without $spef $copy $changed
    estimate_parasitics -placement
    read_spef $copy
    return [llength $changed]
}

# clock arrival at a register's clock pin, midway between the early and late figure
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
    if {![regexp {\((clk_sym|clk_upd|clk_dsp) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
