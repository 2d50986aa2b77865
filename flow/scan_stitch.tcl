# scan chains by location
# A level without its own chain groups has one group of scan_chains chains from port 0.
if {![info exists scan_groups]} {
    set scan_groups [list 0 $scan_chains $scan_domain_order]
}
if {![info exists scan_clock_roots]} {
    set scan_clock_roots {}
}
if {![info exists scan_start_at_pin]} {
    set scan_start_at_pin 0
}

proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock port, or the named clock cell, behind a clock pin
proc clock_port {net} {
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
        set master [[$driver getMaster] getName]
        set input [expr {$master in $clock_gate_cells ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc new_net {name} {
    return [odb::dbNet_create [block] [unique_name $name]]
}

proc unique_name {base} {
    global name_count
    incr name_count
    while {[[block] findNet ${base}_$name_count] ne "NULL" || [[block] findInst ${base}_$name_count] ne "NULL"} {
        incr name_count
    }
    return ${base}_$name_count
}

proc new_cell {master_name base location} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] [unique_name $base]]
    $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [new_net scan_q]
    }
    return [$q getNet]
}

# the constant that held a scan output before its chain, with the port buffers on it
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                return
            }
        }
        set next NULL
        if {$driver ne "NULL"} {
            if {![regexp {^sg13g2_(buf_[0-9]+|tielo|tiehi)$} [[$driver getMaster] getName]]} {
                return
            }
            if {[$driver findITerm A] ne "NULL"} {
                set next [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# fan-out tree by location, built from the leaves up
proc buffer_tree {root_net pins} {
    global buffer_cell fanout_limit scan_band_height
    set level $pins
    set depth 0
    while {[llength $level] > $fanout_limit} {
        set next {}
        set ordered [serpentine $level [expr {$scan_band_height * (1 << $depth)}]]
        for {set start 0} {$start < [llength $ordered]} {incr start $fanout_limit} {
            set group [lrange $ordered $start [expr {$start + $fanout_limit - 1}]]
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 1]}]
                set y [expr {$y + [lindex $item 2]}]
            }
            set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
            set buffer [new_cell $buffer_cell scan_en_buf $location]
            set net [new_net scan_en_net]
            [$buffer findITerm X] connect $net
            foreach item $group {
                [lindex $item 0] connect $net
            }
            lappend next [list [$buffer findITerm A] {*}$location]
        }
        set level $next
        incr depth
    }
    foreach item $level {
        [lindex $item 0] connect $root_net
    }
    return $depth
}

# chains that start and end at their pins (scan_start_at_pin)
# Each clock domain's run of flops within a chain is rotated to start at its flop
# nearest the chain's scan_in pin. In the serpentine the flop before that one lies beside
# it, so a chain whose last run holds flops near the pins ends near them too. The run's
# one long wire then joins two of its flops, with a whole clock period, where the ports'
# budgets leave the wires at the pins half of one.
proc nearest_index {run x y} {
    set best 0
    set nearest ""
    for {set index 0} {$index < [llength $run]} {incr index} {
        lassign [centre_of [lindex $run $index 0]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $index
        }
    }
    return $best
}

proc start_at_pin {members chain_index} {
    set pin [[[block] findBTerm "scan_in\[$chain_index\]"] getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set runs {}
    foreach member $members {
        if {[llength $runs] > 0 && [lindex $runs end end 1] eq [lindex $member 1]} {
            lset runs end [concat [lindex $runs end] [list $member]]
        } else {
            lappend runs [list $member]
        }
    }
    set result {}
    foreach run $runs {
        set start [nearest_index $run $x $y]
        set result [concat $result [lrange $run $start end] [lrange $run 0 [expr {$start - 1}]]]
    }
    return $result
}

set scan_masters [dict values $scan_equivalents]
set domains [dict create]
foreach {first_port chain_count group_domains} $scan_groups {
    foreach domain $group_domains {
        dict set domains $domain {}
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $domain]} {
        fail "scan flop [$inst getName] is clocked from '$domain', which has no place in the chain order"
    }
    dict lappend domains $domain [list $inst {*}[centre_of $inst]]
}

set tie_master [lindex $tie_high 0]
set tie_pin [lindex $tie_high 1]
set lockups 0
set all_flops {}
foreach {first_port chain_count group_domains} $scan_groups {
    set order {}
    foreach domain $group_domains {
        foreach item [serpentine [dict get $domains $domain] $scan_band_height] {
            lappend order [list [lindex $item 0] $domain]
        }
    }
    set flop_count [llength $order]
    set all_flops [concat $all_flops $order]
    # An overfull chain is built all the same and left to the floorplan check, so that the
    # placement can still be judged.
    if {$flop_count > $chain_count * $scan_chain_limit} {
        puts "scan: $flop_count flops exceed $chain_count chains of $scan_chain_limit"
    }

    # chains of equal length
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        set members [lrange $order $first $last]
        if {$scan_start_at_pin} {
            set members [start_at_pin $members [expr {$first_port + $chain}]]
        }
        # A chain that ends on a synchronizer's first stage would sample a metastable
        # value into scan_out, so such a flop trades places with its neighbour.
        set end [expr {[llength $members] - 1}]
        if {[regexp {(^|\.)stage1(\W|$)} [[lindex $members $end 0] getName]]} {
            set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
        }
        lappend chains $members
    }

    set chain_index $first_port
    foreach members $chains {
        set source [[[block] findBTerm "scan_in\[$chain_index\]"] getNet]
        if {$source eq "NULL"} {
            set source [new_net scan_in_net]
            [[block] findBTerm "scan_in\[$chain_index\]"] connect $source
        }
        set previous ""
        foreach member $members {
            lassign $member inst domain
            if {$previous ne "" && [lindex $previous 1] ne $domain} {
                set launch [lindex $previous 0]
                set location [centre_of $launch]
                set latch [new_cell $lockup_latch scan_lockup $location]
                set tie [new_cell $tie_master scan_lockup_tie $location]
                set tie_net [new_net scan_lockup_high]
                [$tie findITerm $tie_pin] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
                [$latch findITerm D] connect $source
                set source [new_net scan_lockup_q]
                [$latch findITerm Q] connect $source
                incr lockups
            }
            [$inst findITerm SCD] connect $source
            set source [output_net $inst]
            set previous $member
        }

        set port [[block] findBTerm "scan_out\[$chain_index\]"]
        set tied_net [$port getNet]
        $port disconnect
        remove_unread $tied_net
        set port_net [new_net scan_out_net]
        $port connect $port_net
        set buffer [new_cell $buffer_cell scan_out_buf [centre_of [lindex $members end 0]]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $port_net
        puts "scan chain $chain_index: [llength $members] flops, from [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]"
        incr chain_index
    }
}

# scan enable
set enable_pins {}
foreach member $all_flops {
    set inst [lindex $member 0]
    lappend enable_pins [list [$inst findITerm SCE] {*}[centre_of $inst]]
}
set enable_net [[[block] findBTerm scan_en] getNet]
# Hardened blocks' scan_en pins join the tree as leaves, so that the port drives the
# tree alone.
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getInst] isBlock] && [$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend enable_pins [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        $iterm disconnect
    }
}
set depth [buffer_tree $enable_net $enable_pins]
set chain_total [tcl::mathop::+ {*}[lmap {first_port chain_count group_domains} $scan_groups {set chain_count}]]
puts "scan: [llength $all_flops] flops in $chain_total chains, $lockups lockup latches, scan_en tree of $depth levels"
