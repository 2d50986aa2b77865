source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wiring.tcl

# The router moves neighbours and clock trunks even on an incremental run, and neither
# FIXED wiring nor dont_touch stops it. So the changed nets are routed in a scratch copy
# read from the patched DEF, in which every other net is made special with its wires as
# special wires, and their new wiring is then spliced into the patched DEF as text. The
# entry of every net that is neither changed nor freed below stays byte for byte as it was.
set eco_top_layer Metal4
set eco_bottom_layer [lindex [split $signal_layers -] 0]
set release_rounds 3
set round_iterations 4

set reports $results/reports
file mkdir $reports
set start_time [clock seconds]

read_views
read_def $::env(ECO_PATCHED_DEF)
set patched_text [read_text $::env(ECO_PATCHED_DEF)]
set top_level [[[tech] findLayer $eco_top_layer] getRoutingLevel]
set bottom_level [[[tech] findLayer $eco_bottom_layer] getRoutingLevel]
set branch_count 0
set pruned {}

# statements that reach above the ECO's top layer, as text
proc upper_statements {statements} {
    global top_level
    set found {}
    foreach statement $statements {
        if {[statement_level $statement] > $top_level} {
            lappend found [statement_text $statement]
        }
    }
    return $found
}

# branch from new pins to a changed net's kept wiring
# The router does not keep a net's wire above its top layer, and does not join new wire
# to a special wire of the same net. So a changed net that keeps such wire is held as it
# is, and its new pins go onto a branch net, which joins the kept wiring nearest to them.
# Where the cut left the kept wiring in several parts, the branch joins each of them.
# The kept wiring that serves no pin is cut first, and the branch is joined to the net
# again after routing.
proc lower_shapes {net statements} {
    global top_level
    set found {}
    foreach statement $statements {
        foreach shape [statement_shapes $net $statement] {
            if {[[[tech] findLayer [lindex $shape 0]] getRoutingLevel] <= $top_level} {
                lappend found $shape
            }
        }
    }
    return $found
}

# the kept statement below the frozen layers nearest to the pins that no kept wiring reaches
proc nearest_lower_statement {net kept} {
    global top_level
    set lower [lower_shapes $net $kept]
    set places {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![any_touch $shapes $lower]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            lappend places [list $pin_x $pin_y]
        }
    }
    if {[llength $places] == 0} {
        return {}
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / double([llength $places])}]
        set y [expr {$y + [lindex $place 1] / double([llength $places])}]
    }
    set own_pins [pin_shapes $net]
    set best {}
    set found {}
    foreach statement $kept {
        if {[is_patch $statement]} {
            continue
        }
        foreach shape [statement_shapes $net $statement] {
            lassign $shape layer x1 y1 x2 y2
            set level [[[tech] findLayer $layer] getRoutingLevel]
            if {$level > $top_level || $level < $::bottom_level || [any_touch [list $shape] $own_pins]} {
                continue
            }
            set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set found [list $statement]
            }
        }
    }
    return $found
}

proc branch_net {net kept} {
    global top_level
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }

    # Wiring that led only to the lost pins is cut back to the nearest joint first, so
    # that no stub is left over a pin that another net now owns. Wire above the top layer
    # stays, unless the net lost a load to a swept cell.
    set upper {}
    if {![dict exists $::sweep_losers [$net getName]]} {
        foreach statement $kept {
            if {[statement_level $statement] > $top_level} {
                lappend upper $statement
            }
        }
    }

    # Where the cut split wiring that serves pins on both sides, the ends beside the cut
    # stay, and the branch joins them again.
    set pins [pin_shapes $net]
    set served {}
    foreach part [wiring_parts $net $kept] {
        foreach statement $part {
            if {$statement in $upper || [any_touch [statement_shapes $net $statement] $pins]} {
                lappend served $part
                break
            }
        }
    }
    set ends {}
    if {[llength $served] > 1 && [dict exists $::cut_shapes [$net getName]]} {
        set cut [dict get $::cut_shapes [$net getName]]
        foreach part $served {
            foreach statement $part {
                if {[any_touch [statement_shapes $net $statement] $cut]} {
                    lappend ends $statement
                }
            }
        }
    }
    # The kept lower wiring nearest to the new pins stays too, since the branch will join
    # there: wiring above the top layer that leads on to it must keep serving a pin.
    set near [nearest_lower_statement $net $kept]
    set serving [serving_statements $net $kept [concat $upper $ends $near]]
    foreach statement $kept {
        if {$statement ni $serving} {
            lappend ::pruned "[$net getName]: [statement_text $statement]"
        }
    }
    set kept $serving

    # parts of the kept wiring that no longer touch one another
    set parts [wiring_parts $net $kept]
    set new_pins {}
    set lower [lower_shapes $net $kept]
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![any_touch $shapes $lower]} {
            lappend new_pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {![any_touch [pin_shapes_of_bterm $bterm] $lower]} {
            fail "port [$bterm getName] of changed net [$net getName] is not on its kept wiring"
        }
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    if {[llength $new_pins] == 0 && [llength $parts] < 2} {
        foreach shape $lower {
            odb::dbSBox_create $swire [[tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 4] NONE
        }
        return [list $kept NULL {}]
    }

    # Each part joins the branch by its kept shape below the frozen layers that lies
    # nearest to the new pins, or to the cut where there are none. A via's landing from
    # above counts too.
    set places {}
    foreach iterm $new_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend places [list $pin_x $pin_y]
    }
    if {([llength $places] == 0 || [llength $ends] > 0) && [dict exists $::cut_places [$net getName]]} {
        set places [dict get $::cut_places [$net getName]]
    }
    if {[llength $places] == 0} {
        set places [list [lrange [lindex [lower_shapes $net $kept] 0] 1 2]]
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / double([llength $places])}]
        set y [expr {$y + [lindex $place 1] / double([llength $places])}]
    }
    set own_pins [pin_shapes $net]
    set joints {}
    set nearest_shapes {}
    foreach part $parts {
        set nearest {}
        set best {}
        foreach statement $part {
            if {[is_patch $statement]} {
                continue
            }
            foreach shape [statement_shapes $net $statement] {
                lassign $shape layer x1 y1 x2 y2
                set level [[[tech] findLayer $layer] getRoutingLevel]
                if {$level > $top_level || $level < $::bottom_level || [any_touch [list $shape] $own_pins]} {
                    continue
                }
                set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $shape
                    set joint $statement
                }
            }
        }
        if {$nearest eq ""} {
            fail "a part of changed net [$net getName] keeps no wiring between $::eco_bottom_layer and $::eco_top_layer"
        }
        lappend joints $joint
        lappend nearest_shapes $nearest
    }
    set serving [serving_statements $net $kept [concat $joints $upper $ends]]
    foreach statement $kept {
        if {$statement ni $serving} {
            lappend ::pruned "[$net getName]: [statement_text $statement]"
        }
    }
    set kept $serving

    # Each part gives the branch a pin: the piece of its wiring below the frozen layers
    # that holds the nearest shape, less the pads on the net's own pins. The other pieces
    # stay as the net's special wire, and no two of them touch.
    set rest [lower_shapes $net $kept]
    set pieces {}
    foreach nearest $nearest_shapes {
        set piece [list $nearest]
        set rest [lsearch -all -inline -not -exact $rest $nearest]
        set grown 1
        while {$grown} {
            set grown 0
            set outside {}
            foreach shape $rest {
                if {[any_touch [list $shape] $piece]} {
                    lappend piece $shape
                    set grown 1
                } else {
                    lappend outside $shape
                }
            }
            set rest $outside
        }
        lappend pieces $piece
    }
    set branch [odb::dbNet_create [block] eco_branch_[incr ::branch_count]]
    foreach iterm $new_pins {
        $iterm connect $branch
    }
    set own_pins [pin_shapes $net]
    set index 0
    foreach piece $pieces {
        set port [odb::dbBTerm_create $branch [$branch getName]_[incr index]]
        $port setIoType INOUT
        set bpin [odb::dbBPin_create $port]
        foreach shape $piece {
            if {![any_touch [list $shape] $own_pins]} {
                odb::dbBox_create $bpin [[tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 4]
            }
        }
        $bpin setPlacementStatus FIRM
    }
    foreach shape $rest {
        odb::dbSBox_create $swire [[tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 4] NONE
    }
    return [list $kept $branch $joints]
}

# statements grouped by the parts of wiring that they form, joined through patches too
# The patches themselves are left out of the parts.
proc wiring_parts {net statements} {
    set count [llength $statements]
    set members {}
    for {set i 0} {$i < $count} {incr i} {
        if {![is_patch [lindex $statements $i]]} {
            lappend members $i
            set shapes($i) [statement_shapes $net [lindex $statements $i]]
            set group($i) $i
        }
    }
    set bridges {}
    for {set k 0} {$k < $count} {incr k} {
        if {[is_patch [lindex $statements $k]]} {
            lappend bridges [statement_shapes $net [lindex $statements $k]]
        }
    }
    foreach i $members {
        foreach j $members {
            if {$j <= $i} {
                continue
            }
            set joined [any_touch $shapes($i) $shapes($j)]
            foreach bridge $bridges {
                if {!$joined && [any_touch $shapes($i) $bridge] && [any_touch $shapes($j) $bridge]} {
                    set joined 1
                }
            }
            if {!$joined} {
                continue
            }
            set a $i
            while {$group($a) != $a} {
                set a $group($a)
            }
            set b $j
            while {$group($b) != $b} {
                set b $group($b)
            }
            if {$a != $b} {
                set group($b) $a
            }
        }
    }
    set terminals {}
    foreach iterm [$net getITerms] {
        set pin {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend pin [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terminals $pin
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [pin_shapes_of_bterm $bterm]
    }
    foreach pin $terminals {
        set first ""
        foreach i $members {
            if {![any_touch $shapes($i) $pin]} {
                continue
            }
            if {$first eq ""} {
                set first $i
                continue
            }
            set a $first
            while {$group($a) != $a} {
                set a $group($a)
            }
            set b $i
            while {$group($b) != $b} {
                set b $group($b)
            }
            if {$a != $b} {
                set group($b) $a
            }
        }
    }
    set parts [dict create]
    foreach i $members {
        set a $i
        while {$group($a) != $a} {
            set a $group($a)
        }
        dict lappend parts $a [lindex $statements $i]
    }
    return [dict values $parts]
}

# changed nets
# A listed net that the database no longer holds was removed by the change.
set changed [dict create]
set removed {}
foreach name [read_net_list $::env(ECO_NETS)] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        lappend removed $name
    } elseif {[$net isSpecial]} {
        fail "changed net $name is a supply net"
    } else {
        dict set changed $name $net
    }
}

# Only a net that lost a load to a swept cell may lose wiring above the ECO's top layer.
# Every other changed net keeps that wiring whole, and its new pins join it below.
set present [dict create]
foreach inst [[block] getInsts] {
    dict set present [string map {\\ {}} [$inst getName]] $inst
}
set sweep_losers [dict create]
foreach line [split [read_text $::env(ECO_NETS)] \n] {
    if {![string is list $line] || [llength $line] < 4} {
        continue
    }
    foreach pin [lindex $line 3] {
        set slash [string last / $pin]
        if {$slash > 0 && ![dict exists $present [string range $pin 0 [expr {$slash - 1}]]]} {
            dict set sweep_losers [lindex $line 0] [string range $pin 0 [expr {$slash - 1}]]
        }
    }
}

# Metal1 shapes of the pins that a net lost to cells that are still placed
set lost_pins [dict create]
foreach line [split [read_text $::env(ECO_NETS)] \n] {
    if {![string is list $line] || [llength $line] < 4} {
        continue
    }
    foreach pin [lindex $line 3] {
        set slash [string last / $pin]
        if {$slash > 0 && [dict exists $present [string range $pin 0 [expr {$slash - 1}]]]} {
            set iterm [[dict get $present [string range $pin 0 [expr {$slash - 1}]]] findITerm \
                [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL"} {
                dict lappend lost_pins [lindex $line 0] $iterm
            }
        }
    }
}

proc lost_pin_shapes {name} {
    set shapes {}
    if {[dict exists $::lost_pins $name]} {
        foreach iterm [dict get $::lost_pins $name] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] eq "Metal1"} {
                    lappend shapes [list Metal2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $shapes
}

proc crosses_pins {shapes pins} {
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        foreach pin $pins {
            lassign $pin pin_layer px1 py1 px2 py2
            if {$layer eq $pin_layer && $x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                return 1
            }
        }
    }
    return 0
}

# Every net of the released top is routed, so an unrouted net with two pins or more is
# new, whether listed or not.
set unlisted {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed $name] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed $name $net
        lappend unlisted $name
    }
}
set old_entries [net_entries $patched_text [dict keys $changed]]
if {[dict size $old_entries] != [dict size $changed]} {
    fail "[expr {[dict size $changed] - [dict size $old_entries]}] changed nets have no entry in the patched DEF"
}

# wiring of the changed nets
# A wire or via that lands on a pin that the change gave to another net is taken off.
# The rest stays, so that the router adds wire from the new pins to what is there.
# Branches that still end on no pin are cut back after routing. Wire above the ECO's top
# layer that goes this way is listed in route_frozen_nets.txt by net with its reason, for
# the frozen layers' exceptions, and only nets that lost a load to a swept cell may lose
# it. Any other change there stops the route.
set pin_entries {}
dict for {name net} $changed {
    foreach shape [pin_shapes $net] {
        lappend pin_entries [list $shape $name]
    }
}
set pin_index [index_shapes $pin_entries]
# A Metal2 wire that crosses a pin that its net lost goes too, because it would keep the
# pin's new net from landing on it.
set landed {}
set partly_kept 0
set branches [dict create]
set cut_places [dict create]
set cut_shapes [dict create]
dict for {name net} $changed {
    set kept {}
    set lost [lost_pin_shapes $name]
    foreach statement [route_statements [dict get $old_entries $name]] {
        set shapes [statement_shapes $net $statement]
        set owners [touching_owners $shapes $pin_index]
        if {[llength [lsearch -all -inline -not -exact $owners $name]] > 0 || [crosses_pins $shapes $lost]} {
            lappend landed "$name: [statement_text $statement]"
            dict lappend cut_shapes $name {*}$shapes
            lassign [lindex $shapes 0] layer x1 y1 x2 y2
            dict lappend cut_places $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        } else {
            lappend kept $statement
        }
    }
    if {[llength $kept] > 0} {
        incr partly_kept
    }
    if {[llength [upper_statements $kept]] == 0} {
        encode_statements $net $kept
    } else {
        dict set branches $name [branch_net $net $kept]
    }
}
set branch_parents [dict create]
dict for {name item} $branches {
    dict set branch_parents $name $name
    if {[lindex $item 1] ne "NULL"} {
        dict set branch_parents [[lindex $item 1] getName] $name
    }
}

# every other net held
set held [dict create]
set upper_nets [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $changed $name] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
            dict set upper_nets $name 1
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held $name $net
}
puts "eco route: [dict size $changed] changed nets, [dict size $held] held"

# the router's markers, each {type nets}
proc markers {report} {
    set found {}
    set text [read_text $report]
    foreach {all type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs:(.*)$} $text] {
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
        lappend found [list $type $nets]
    }
    if {[llength $found] != [regexp -all -line {^violation type:} $text]} {
        fail "markers without sources in $report"
    }
    return $found
}

# Markers between a held net and its own branch, or on a held net alone, stand only
# in the scratch copy, where the kept wire is split between the two. The check of the
# spliced layout sees the joined wire.
proc open_markers {report} {
    global branch_parents
    set found {}
    foreach marker [markers $report] {
        set family [lsort -unique [lmap name [lindex $marker 1] {
            expr {[dict exists $branch_parents $name] ? [dict get $branch_parents $name] : $name}
        }]]
        if {[llength $family] == 1 && [dict exists $branch_parents [lindex $family 0]]} {
            continue
        }
        lappend found $marker
    }
    return $found
}

proc violation_count {report} {
    return [llength [open_markers $report]]
}

# held signal nets named in the router's markers
# Only nets with no wire above the ECO's top layer and outside the clock networks may be
# routed again.
proc blocking_nets {report} {
    global held upper_nets
    set found {}
    foreach marker [markers $report] {
        foreach name [lindex $marker 1] {
            if {[dict exists $held $name] && ![dict exists $upper_nets $name]
                    && [[dict get $held $name] getSigType] eq "SIGNAL"} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

# route
# Pins that new cells bring can lie under a held wire. Where the router is left with
# markers against held nets, those nets are freed and routed again too, a few rounds
# at most. Antennas are cured with metal alone, because a diode that the router adds
# here would exist in the scratch copy only.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
global_route
set drc_report $reports/eco_route_drc.rpt
set released {}
for {set round 0} {$round <= $release_rounds} {incr round} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $eco_top_layer -no_timing -bridge_antennas \
        -droute_end_iter $round_iterations -output_drc $drc_report -verbose 1
    if {[violation_count $drc_report] == 0} {
        break
    }
    set blocking [blocking_nets $drc_report]
    if {[llength $blocking] == 0 || $round == $release_rounds} {
        break
    }
    puts "eco route: freeing [llength $blocking] held nets: $blocking"
    global_route -start_incremental
    foreach name $blocking {
        set net [dict get $held $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict unset held $name
        lappend released $name
    }
    global_route -end_incremental
}
if {[violation_count $drc_report] > 0} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $eco_top_layer -no_timing -bridge_antennas \
        -droute_end_iter 64 -output_drc $drc_report -verbose 1
}
set violations [violation_count $drc_report]
set marker_counts [dict create]
foreach marker [open_markers $drc_report] {
    dict incr marker_counts "[lindex $marker 0]: [join [lindex $marker 1] {, }]"
}

# scratch result
# The held nets lose their special wires again before the DEF is written, because
# some of those shapes cannot be written as special wiring. The branches then join
# their nets.
dict for {name net} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach name [dict keys $branches] {
    foreach swire [[[block] findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $results/route_scratch.def
set branch_names {}
dict for {name item} $branches {
    if {[lindex $item 1] ne "NULL"} {
        lappend branch_names [[lindex $item 1] getName]
    }
}
set branch_entries [net_entries [read_text $results/route_scratch.def] $branch_names]
dict for {name item} $branches {
    lassign $item statements branch joints
    set net [[block] findNet $name]
    if {$branch ne "NULL"} {
        set branch_name [$branch getName]
        if {![dict exists $branch_entries $branch_name]} {
            fail "branch $branch_name of net $name was not routed"
        }
        set branch_statements {}
        set kept_shapes [lower_shapes $net $statements]
        foreach statement [route_statements [dict get $branch_entries $branch_name]] {
            if {[is_patch $statement] && [inside_any [lindex [statement_shapes $net $statement] 0] $kept_shapes]} {
                continue
            }
            lappend branch_statements $statement
        }
        foreach joint [lsort -unique $joints] {
            set index [lsearch -exact $statements $joint]
            if {$index < 0} {
                continue
            }
            set others [concat [lreplace $statements $index $index] $branch_statements]
            set short [trim_segment $net $joint $others]
            if {$short eq ""} {
                set statements [lreplace $statements $index $index]
            } else {
                set statements [lreplace $statements $index $index $short]
            }
        }
        # Where a branch wire ends on a kept via's pad or patch but not on the via
        # itself, a short wire joins the two, since the wiring check counts no joint
        # through a patch or beside a via's centre.
        lappend statements {*}[via_joints $net $statements $branch_statements]
        lappend statements {*}$branch_statements
        foreach iterm [$branch getITerms] {
            $iterm connect $net
        }
        foreach bterm [$branch getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
        odb::dbNet_destroy $branch
    }
    $net clearSpecial
    encode_statements $net $statements
}
write_def $results/route_scratch.def

# dead branches cut back
# Whole wires and vias that reach no pin go first, then the ends of wires beyond their
# last joint.
set rerouted [lsort [concat [dict keys $changed] $released]]
set routed_entries [net_entries [read_text $results/route_scratch.def] $rerouted]
set cut {}
set shortened {}
set trimmed 0
dict for {name entry} $routed_entries {
    set net [[block] findNet $name]
    set statements [route_statements $entry]
    set serving [serving_statements $net $statements]
    foreach statement $statements {
        if {$statement ni $serving} {
            lappend cut "$name: [statement_text $statement]"
        }
    }
    set final {}
    foreach statement $serving {
        set others [lsearch -all -inline -not -exact $serving $statement]
        set short [trim_segment $net $statement $others]
        if {$short ne $statement} {
            incr trimmed
            if {[statement_level $statement] > $top_level} {
                lappend cut "$name: [statement_text $statement]"
                if {$short ne ""} {
                    lappend shortened "$name: [statement_text $short]"
                }
            }
        }
        if {$short ne ""} {
            lappend final $short
        }
    }
    if {$final ne $statements} {
        encode_statements $net $final
    }
}
if {[llength $cut] + $trimmed > 0} {
    write_def $results/route_scratch.def
}

# notches within a net
# The router leaves a few gaps narrower than the spacing between a net's own patch and
# pin, which the checker of the whole layout counts. Each such gap on a rerouted net is
# filled with a patch of the net. The scratch copy holds no other wiring now, so only a
# marker on one net is taken.
drt::check_drc -output_file $reports/eco_route_notches.rpt -marker_name eco_route_notches
set notches 0
set text [read_text $reports/eco_route_notches.rpt]
foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets [regexp -all -inline {net:\S+} $sources]
    if {$type ne "Metal Spacing" || [llength $nets] != 1 || [llength [regexp -all -inline {\S+} $sources]] != 1} {
        continue
    }
    set name [string range [lindex $nets 0] 4 end]
    if {$name ni $rerouted} {
        continue
    }
    set net [[block] findNet $name]
    set statements [route_statements [lindex [dict values [net_entries [read_text $results/route_scratch.def] [list $name]]] 0]]
    set x [expr {round(($x1 + $x2) / 2 * [[block] getDbUnitsPerMicron])}]
    set y [expr {round(($y1 + $y2) / 2 * [[block] getDbUnitsPerMicron])}]
    set dx1 [expr {round($x1 * [[block] getDbUnitsPerMicron]) - $x}]
    set dy1 [expr {round($y1 * [[block] getDbUnitsPerMicron]) - $y}]
    set dx2 [expr {round($x2 * [[block] getDbUnitsPerMicron]) - $x}]
    set dy2 [expr {round($y2 * [[block] getDbUnitsPerMicron]) - $y}]
    lappend statements [list ROUTED $layer 0 [list [list point $x $y] [list rect $dx1 $dy1 $dx2 $dy2]]]
    encode_statements $net $statements
    write_def $results/route_scratch.def
    incr notches
}

# splice into the patched DEF
set scratch_text [read_text $results/route_scratch.def]
set new_entries [net_entries $scratch_text $rerouted]
set ranges [net_entry_ranges $patched_text $rerouted]
if {[dict size $new_entries] != [llength $rerouted] || [dict size $ranges] != [llength $rerouted]} {
    fail "rerouted nets missing from the scratch or the patched DEF"
}
set pieces {}
set next 0
foreach {name range} [lsort -integer -stride 2 -index {1 0} $ranges] {
    lassign $range first last
    lappend pieces [string range $patched_text $next [expr {$first - 1}]] [dict get $new_entries $name]
    set next [expr {$last + 1}]
}
lappend pieces [string range $patched_text $next end]
write_text $results/route.def [join $pieces ""]
write_text $results/route_nets.txt "[join $rerouted \n]\n"

# wiring above the ECO's top layer and wire length
set before_entries [net_entries $patched_text $rerouted]
set upper_added {}
set upper_removed {}
set upper_moved {}
set upper_nets_removed [dict create]
set length_before [dict create]
set length_after [dict create]
set net_lines {}
foreach name $rerouted {
    set before [route_statements [dict get $before_entries $name]]
    set after [route_statements [dict get $new_entries $name]]
    set upper_before [upper_statements $before]
    set upper_after [upper_statements $after]
    foreach text $upper_after {
        if {$text in $upper_before} {
            continue
        }
        if {"$name: $text" in $shortened} {
            lappend upper_removed "$name: $text (cut back to its last joint after the change)"
            dict set upper_nets_removed $name 1
        } else {
            lappend upper_added "$name: $text"
        }
    }
    foreach text $upper_before {
        if {$text in $upper_after} {
            continue
        }
        if {"$name: $text" in $landed} {
            lappend upper_removed "$name: $text (on another net's pin)"
            dict set upper_nets_removed $name 1
        } elseif {"$name: $text" in $cut || "$name: $text" in $pruned} {
            lappend upper_removed "$name: $text (leads to no pin after the change)"
            dict set upper_nets_removed $name 1
        } else {
            lappend upper_moved "$name: $text"
        }
    }
    set old [layer_lengths $before]
    set new [layer_lengths $after]
    dict for {layer length} $old {
        dict incr length_before $layer $length
    }
    dict for {layer length} $new {
        dict incr length_after $layer $length
    }
    set old_total [tcl::mathop::+ 0 {*}[dict values $old]]
    set new_total [tcl::mathop::+ 0 {*}[dict values $new]]
    lappend net_lines [format "  %-60s %9.2f %9.2f %9.2f %s" $name [microns $old_total] [microns $new_total] \
        [microns [expr {$new_total - $old_total}]] [expr {$name in $released ? "freed" : "changed"}]]
}

set lines {}
lappend lines "eco route"
lappend lines "changed nets listed: [expr {[dict size $changed] - [llength $unlisted] + [llength $removed]}], in the database: [expr {[dict size $changed] - [llength $unlisted]}], with wiring kept in part: $partly_kept, removed: [llength $removed]"
foreach name $removed {
    lappend lines "  removed: $name"
}
lappend lines "unrouted nets not in the list, routed too: [llength $unlisted]"
foreach name $unlisted {
    lappend lines "  $name"
}
lappend lines "changed nets that keep wire above $eco_top_layer: [dict size $branches], of them joined by a branch: [llength $branch_names]"
lappend lines "held nets freed to clear markers: [llength $released]"
lappend lines "nets rerouted: [llength $rerouted]"
lappend lines "router violations: $violations"
dict for {marker count} $marker_counts {
    lappend lines "  $count $marker"
}
lappend lines "wires and vias taken off pins of other nets: [llength $landed], cut back as dead after routing: [llength $cut], wire ends cut back: $trimmed, notches filled: $notches"
lappend lines "wires and vias above $eco_top_layer: removed with the change [llength $upper_removed], on [dict size $upper_nets_removed] nets, moved [llength $upper_moved], added [llength $upper_added]"
foreach text $upper_removed {
    lappend lines "  removed $text"
}
foreach text $upper_moved {
    lappend lines "  moved $text"
}
foreach text $upper_added {
    lappend lines "  added $text"
}
set total_before 0
set total_after 0
lappend lines "wire length of the rerouted nets (um): layer, before, after, added"
foreach layer [lsort -unique [concat [dict keys $length_before] [dict keys $length_after]]] {
    set old [expr {[dict exists $length_before $layer] ? [dict get $length_before $layer] : 0}]
    set new [expr {[dict exists $length_after $layer] ? [dict get $length_after $layer] : 0}]
    incr total_before $old
    incr total_after $new
    lappend lines [format "  %-10s %10.2f %10.2f %10.2f" $layer [microns $old] [microns $new] [microns [expr {$new - $old}]]]
}
lappend lines [format "  %-10s %10.2f %10.2f %10.2f" all [microns $total_before] [microns $total_after] \
    [microns [expr {$total_after - $total_before}]]]
lappend lines "nets (um): name, before, after, added"
lappend lines {*}$net_lines
lappend lines "run time [expr {[clock seconds] - $start_time}] s"
write_text $reports/eco_route.rpt "[join $lines \n]\n"
set frozen_lines {}
set unexpected {}
foreach name [lsort [dict keys $upper_nets_removed]] {
    if {$name in $removed} {
        lappend frozen_lines [list $name "removed with its driver, which was swept"]
    } elseif {[dict exists $sweep_losers $name]} {
        lappend frozen_lines [list $name "lost its load [dict get $sweep_losers $name], which was swept"]
    } else {
        lappend unexpected $name
    }
}
write_text $results/route_frozen_nets.txt [join [lmap line $frozen_lines {string cat $line \n}] ""]
puts [join [lrange $lines 0 [expr {[llength $lines] - [llength $net_lines] - 2}]] \n]

if {$violations > 0} {
    fail "$violations routing violations left, see $drc_report"
}
if {[llength $unexpected] > 0} {
    fail "[llength $unexpected] nets that lost no load to a swept cell lose wiring above $eco_top_layer: $unexpected"
}
if {[llength $upper_moved] + [llength $upper_added] > 0} {
    fail "the route moves or adds wiring above $eco_top_layer, see $reports/eco_route.rpt"
}
