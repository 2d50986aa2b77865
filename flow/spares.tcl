# spare cells
# Every spare is named spare_<group>_<kind>_<index>, and later steps find it by that name.
# The spare flop alone stays free of dont_touch, since the tree builder must reach its
# clock pin; its locked placement keeps it where it stands.

# the kit's fanout limit binds tie nets too, so the inputs share out over three ties
set spare_tie_nets {
    lo0 {{inv A} {nor2 A} {nor2 B} {xor2 A} {xor2 B}}
    hi0 {{nand2 A} {nand2 B} {a21oi A1} {a21oi A2} {a21oi B1} {buf4 A}}
    lo1 {{mux2 A0} {mux2 A1} {mux2 S} {flop D}}
}

proc spare_master {kind} {
    global spare_group_cells spare_flop diode_cell tie_high tie_low
    switch -- $kind {
        flop {return $spare_flop}
        diode {return $diode_cell}
        tiehi {return [lindex $tie_high 0]}
        tielo {return [lindex $tie_low 0]}
    }
    foreach {name master count} $spare_group_cells {
        if {$name eq $kind} {
            return $master
        }
    }
    fail "spare cell kind $kind has no master"
}

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# the points of the level's rule
# lane_grid: an nx x ny grid over the standard-cell area south of the macros' keep-out,
# one group at the centre of each grid cell. Otherwise spare_sites lists each group as a
# name and an anchor: {region NAME fx fy} (a point of a placement guide's box, in
# fractions of it from its south-west corner) or {cells PATTERN} (the centre of the
# cells whose names match, as the first global placement put them).
proc spare_points {} {
    global spare_rule spare_sites macro_halo
    set core [[block] getCoreArea]
    set left [microns [$core xMin]]
    set right [microns [$core xMax]]
    set bottom [microns [$core yMin]]
    set top [microns [$core yMax]]
    set points {}
    if {[lindex $spare_rule 0] eq "lane_grid"} {
        lassign $spare_rule rule nx ny
        foreach macro [macro_instances] {
            set top [expr {min($top, [microns [[$macro getBBox] yMin]] - $macro_halo)}]
        }
        set index 0
        for {set row 0} {$row < $ny} {incr row} {
            for {set column 0} {$column < $nx} {incr column} {
                lappend points [format g%02d $index] \
                    [expr {$left + ($column + 0.5) * ($right - $left) / $nx}] \
                    [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $ny}]
                incr index
            }
        }
        return $points
    }
    foreach {name anchor} $spare_sites {
        lappend points $name {*}[spare_anchor $anchor]
    }
    return $points
}

proc spare_anchor {anchor} {
    switch -- [lindex $anchor 0] {
        region {
            lassign $anchor kind name fx fy
            set region [[block] findRegion $name]
            if {$region eq "NULL"} {
                fail "spare anchor: no placement guide $name"
            }
            set box [lindex [$region getBoundaries] 0]
            return [list \
                [expr {[microns [$box xMin]] + $fx * [microns [expr {[$box xMax] - [$box xMin]}]]}] \
                [expr {[microns [$box yMin]] + $fy * [microns [expr {[$box yMax] - [$box yMin]}]]}]]
        }
        cells {
            set pattern [lindex $anchor 1]
            set x 0.0
            set y 0.0
            set count 0
            foreach inst [[block] getInsts] {
                if {[string match $pattern [$inst getName]]} {
                    set box [$inst getBBox]
                    set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
                    set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
                    incr count
                }
            }
            if {$count == 0} {
                fail "spare anchor: no cell matches $pattern"
            }
            return [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    fail "spare anchor $anchor is neither region nor cells"
}

# legal sites near a point
# Fixed instances (taps, macros, earlier spares) and placement blockages are kept clear.
# Cells go in the given order from the point eastwards on the nearest row, and on to the
# next nearest row once a row has no room within spare_reach of the point.
proc spare_obstacles {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

proc spare_place {insts x y} {
    global spare_reach spare_obstacle_boxes
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[microns [$box xMax]] < $x - $spare_reach || [microns [$box xMin]] > $x + $spare_reach} {
            continue
        }
        lappend rows [list [expr {abs($centre - $y)}] $row]
    }
    set rows [lsort -real -index 0 $rows]
    set pending $insts
    foreach entry $rows {
        if {[llength $pending] == 0} {
            break
        }
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set row_top [$box yMax]
        set start [expr {max([$box xMin], [dbu [expr {$x - 8.0}]])}]
        set cursor [expr {[$box xMin] + $site * int(ceil(double($start - [$box xMin]) / $site))}]
        set limit [expr {min([$box xMax], [dbu [expr {$x + $spare_reach}]])}]
        set rest {}
        foreach inst $pending {
            set width [[$inst getMaster] getWidth]
            set placed 0
            while {$cursor + $width <= $limit} {
                if {[spare_free $spare_obstacle_boxes $cursor $row_y [expr {$cursor + $width}] $row_top]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $cursor $row_y
                    $inst setPlacementStatus LOCKED
                    lappend spare_obstacle_boxes [list $cursor $row_y [expr {$cursor + $width}] $row_top]
                    set cursor [expr {$cursor + $width}]
                    set placed 1
                    break
                }
                incr cursor $site
            }
            if {!$placed} {
                lappend rest $inst
            }
        }
        set pending $rest
    }
    if {[llength $pending] > 0} {
        fail "no room for [llength $pending] spare cells within $spare_reach um of ($x, $y)"
    }
}

# the clock and reset of a spare flop
# The domain is that of most of the spare_domain_sample nearest scan flops; the clock net
# is that domain's ungated net: the port's net, or the output of the root cell that
# spare_clock_roots names. The reset is the reset net of the nearest register of the
# domain with an asynchronous reset.
proc spare_trace_clock {net} {
    global clock_gate_cells spare_clock_roots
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
        if {[dict exists $spare_clock_roots [$driver getName]]} {
            return [dict get $spare_clock_roots [$driver getName]]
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

proc spare_ungated_net {domain} {
    global spare_clock_roots
    dict for {inst clock} $spare_clock_roots {
        if {$clock eq $domain} {
            set net [[[block] findInst $inst] findITerm X]
            if {$net eq "NULL"} {
                fail "spare clock root $inst has no output X"
            }
            return [$net getNet]
        }
    }
    set bterm [[block] findBTerm $domain]
    if {$bterm eq "NULL"} {
        fail "no ungated net for clock $domain"
    }
    return [$bterm getNet]
}

proc spare_register_table {} {
    global scan_equivalents spare_domains
    set masters [dict values $scan_equivalents]
    set table {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters || [string match spare_* [$inst getName]]} {
            continue
        }
        set domain [spare_trace_clock [[$inst findITerm CLK] getNet]]
        if {$domain ni $spare_domains} {
            continue
        }
        set box [$inst getBBox]
        set reset [expr {[regexp {\$_DFFE?_PN[01]} [$inst getName]] ? [[$inst findITerm RESET_B] getNet] : "NULL"}]
        lappend table [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $domain $reset]
    }
    return $table
}

proc spare_domain_at {table x y} {
    global spare_domain_sample
    set near {}
    foreach entry $table {
        lassign $entry fx fy domain reset
        lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $domain $reset]
    }
    set near [lsort -real -index 0 $near]
    set votes [dict create]
    foreach entry [lrange $near 0 [expr {$spare_domain_sample - 1}]] {
        dict incr votes [lindex $entry 1]
    }
    set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    foreach entry $near {
        lassign $entry distance entry_domain reset
        if {$entry_domain eq $domain && $reset ne "NULL"} {
            return [list $domain $reset]
        }
    }
    fail "no register of clock $domain with a reset near ($x, $y)"
}

proc spare_new {name kind} {
    set master [[ord::get_db] findMaster [spare_master $kind]]
    if {$master eq "NULL"} {
        fail "no master [spare_master $kind] for spare $name"
    }
    return [odb::dbInst_create [block] $master $name]
}

proc spare_group {group x y table} {
    global spare_group_cells spare_tie_nets spare_diodes
    set cells {}
    # ties first, then the flop and the combinational spares
    set ties [dict create]
    foreach tie [dict keys $spare_tie_nets] {
        set kind [expr {[string match hi* $tie] ? "tiehi" : "tielo"}]
        set inst [spare_new spare_${group}_${kind}_[string index $tie end] $kind]
        set net [odb::dbNet_create [block] spare_${group}_tie_$tie]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set ties $tie $net
        lappend cells $inst
    }
    set flop [spare_new spare_${group}_flop_0 flop]
    lappend cells $flop
    set instances [dict create flop [list $flop]]
    foreach {kind master count} $spare_group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [spare_new spare_${group}_${kind}_$index $kind]
            dict lappend instances $kind $inst
            lappend cells $inst
        }
    }
    for {set index 0} {$index < $spare_diodes} {incr index} {
        lappend cells [spare_new spare_${group}_diode_$index diode]
    }

    # inputs on the ties
    set tied {}
    dict for {tie pins} $spare_tie_nets {
        foreach pin $pins {
            lassign $pin kind pin_name
            if {![dict exists $instances $kind]} {
                continue
            }
            foreach inst [dict get $instances $kind] {
                [$inst findITerm $pin_name] connect [dict get $ties $tie]
                lappend tied [$inst getName]/$pin_name
            }
        }
    }
    foreach inst [concat {*}[dict values $instances]] {
        foreach pin [spare_input_pins [[$inst getMaster] getName]] {
            if {[$inst getName] eq [$flop getName] && $pin in {SCD SCE RESET_B}} {
                continue
            }
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                fail "spare [$inst getName] input $pin is on no tie"
            }
        }
    }

    # the flop's clock and reset
    lassign [spare_domain_at $table $x $y] domain reset
    [$flop findITerm CLK] connect [spare_ungated_net $domain]
    [$flop findITerm RESET_B] connect $reset

    spare_place $cells $x $y
    foreach inst $cells {
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
    }
    dict for {tie net} $ties {
        $net setDoNotTouch 1
    }
    return [list $group [llength $cells] $domain $x $y]
}

proc insert_spares {} {
    global spare_obstacle_boxes spare_extra_diodes
    set spare_obstacle_boxes [spare_obstacles]
    set table [spare_register_table]
    set area 0.0
    set groups 0
    foreach {group x y} [spare_points] {
        lassign [spare_group $group $x $y $table] name count domain
        puts [format "spare group %s: %d cells at (%.1f, %.1f), flop on %s" $name $count $x $y $domain]
        incr groups
    }
    set index 0
    foreach {name anchor count} $spare_extra_diodes {
        lassign [spare_anchor $anchor] x y
        set cells {}
        for {set k 0} {$k < $count} {incr k} {
            set inst [spare_new spare_${name}_diode_$k diode]
            lappend cells $inst
        }
        spare_place $cells $x $y
        foreach inst $cells {
            $inst setDoNotTouch 1
        }
        puts [format "spare diodes %s: %d at (%.1f, %.1f)" $name $count $x $y]
    }
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr count
        }
    }
    puts [format "spares: %d groups, %d cells, %.1f um2" $groups $count $area]
}
