proc tech {} {
    return [[ord::get_db] getTech]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $path.tmp $path
}

# net names, one a line, or each line a list that begins with the name
proc read_net_list {path} {
    set names {}
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[string is list $line] && [llength $line] > 1} {
            lappend names [lindex $line 0]
        } else {
            lappend names $line
        }
    }
    return [lsort -unique $names]
}

# net entries in a DEF
# Gives the first and last character of each named net's entry in the NETS section,
# with the line break before it and the semicolon that ends it.
proc net_entry_ranges {text names} {
    set section [string first "\nNETS " $text]
    set section_end [string first "\nEND NETS" $text]
    if {$section < 0 || $section_end < 0} {
        fail "the DEF has no NETS section"
    }
    set ranges [dict create]
    foreach name $names {
        set first -1
        foreach ending {" " "\n"} {
            set first [string first "\n    - $name$ending" $text $section]
            if {$first >= 0 && $first < $section_end} {
                break
            }
            set first -1
        }
        if {$first < 0} {
            continue
        }
        if {![regexp -indices -start $first {;[ ]*\n} $text semicolon]} {
            fail "entry of net $name has no end"
        }
        dict set ranges $name [list $first [lindex $semicolon 0]]
    }
    return $ranges
}

proc net_entries {text names} {
    set entries [dict create]
    dict for {name range} [net_entry_ranges $text $names] {
        dict set entries $name [string range $text {*}$range]
    }
    return $entries
}

# routing statements
# Each statement of a net's routing becomes {type layer taper items}, an item being
# {point x y}, {via name} or {rect dx1 dy1 dx2 dy2}.
proc route_statements {entry} {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $entry]]
    set start -1
    foreach index [lsearch -all -exact $tokens +] {
        if {[lindex $tokens [expr {$index + 1}]] in {ROUTED FIXED COVER}} {
            set start [expr {$index + 1}]
            break
        }
    }
    if {$start < 0} {
        return {}
    }
    set statements {}
    set type [lindex $tokens $start]
    set index [expr {$start + 1}]
    set count [llength $tokens]
    while {$index < $count} {
        set layer [lindex $tokens $index]
        incr index
        set taper 0
        set items {}
        set x {}
        set y {}
        while {$index < $count} {
            set token [lindex $tokens $index]
            if {$token eq "NEW" || $token eq "+" || $token eq ";"} {
                break
            }
            switch -- $token {
                TAPER {
                    set taper 1
                    incr index
                }
                ( {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] new_x new_y close
                    if {$close ne ")"} {
                        fail "point with an extension or a mask in: [string range $entry 0 80]"
                    }
                    if {$new_x ne "*"} {
                        set x $new_x
                    }
                    if {$new_y ne "*"} {
                        set y $new_y
                    }
                    lappend items [list point $x $y]
                    incr index 4
                }
                RECT {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open x1 y1 x2 y2 close
                    lappend items [list rect $x1 $y1 $x2 $y2]
                    incr index 7
                }
                TAPERRULE - STYLE - MASK - VIRTUAL {
                    fail "routing keyword $token is not handled, in: [string range $entry 0 80]"
                }
                default {
                    lappend items [list via $token]
                    incr index
                }
            }
        }
        lappend statements [list $type $layer $taper $items]
        set token [lindex $tokens $index]
        incr index
        if {$token eq "+"} {
            set type [lindex $tokens $index]
            if {$type ni {ROUTED FIXED COVER}} {
                fail "net attribute + $type after the routing, in: [string range $entry 0 80]"
            }
            incr index
        } elseif {$token eq ";"} {
            break
        }
    }
    return $statements
}

proc statement_text {statement} {
    lassign $statement type layer taper items
    set words [list $layer]
    if {$taper} {
        lappend words TAPER
    }
    foreach item $items {
        switch [lindex $item 0] {
            point {lappend words "( [lrange $item 1 2] )"}
            via {lappend words [lindex $item 1]}
            rect {lappend words "RECT ( [lrange $item 1 4] )"}
        }
    }
    return [join $words " "]
}

proc find_via {name} {
    set via [[tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[block] findVia $name]
    }
    if {$via eq "NULL"} {
        fail "unknown via $name"
    }
    return $via
}

# layer that a via leads to from the one that the path is on
proc via_exit_layer {via layer} {
    set bottom [[$via getBottomLayer] getName]
    set top [[$via getTopLayer] getName]
    return [expr {$layer eq $bottom ? $top : $bottom}]
}

proc wire_width {net layer taper} {
    set layer_object [[tech] findLayer $layer]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && !$taper} {
        set layer_rule [$rule getLayerRule $layer_object]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer_object getWidth]
}

# metal of a statement, as {layer x1 y1 x2 y2}, cut shapes left out
# Wire ends extend by half the width, as DEF has it for regular wiring.
proc statement_shapes {net statement} {
    lassign $statement type layer taper items
    set shapes {}
    set last {}
    foreach item $items {
        switch [lindex $item 0] {
            point {
                lassign $item kind x y
                if {$last ne ""} {
                    lassign $last last_x last_y
                    set half [expr {[wire_width $net $layer $taper] / 2}]
                    lappend shapes [list $layer \
                        [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
                        [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
                }
                set last [list $x $y]
            }
            via {
                lassign $last x y
                set via [find_via [lindex $item 1]]
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {[$box_layer getType] ne "ROUTING"} {
                        continue
                    }
                    lappend shapes [list [$box_layer getName] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [via_exit_layer $via $layer]
            }
            rect {
                lassign $last x y
                lassign [lrange $item 1 4] x1 y1 x2 y2
                lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# highest routing level that a statement reaches, its vias' upper layers included
proc statement_level {statement} {
    lassign $statement type layer taper items
    set level [[[tech] findLayer $layer] getRoutingLevel]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            set via [find_via [lindex $item 1]]
            set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
        }
    }
    return $level
}

# wire length of statements by layer, centre lines in database units
proc layer_lengths {statements} {
    set lengths [dict create]
    foreach statement $statements {
        lassign $statement type layer taper items
        set last {}
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    lassign $item kind x y
                    if {$last ne ""} {
                        dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    }
                    set last [list $x $y]
                }
                via {
                    set layer [via_exit_layer [find_via [lindex $item 1]] $layer]
                }
            }
        }
    }
    return $lengths
}

proc shapes_touch {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc inside_any {shape others} {
    lassign $shape layer x1 y1 x2 y2
    foreach other $others {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$layer eq $other_layer && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
            return 1
        }
    }
    return 0
}

proc any_touch {shapes others} {
    foreach shape $shapes {
        foreach other $others {
            if {[shapes_touch $shape $other]} {
                return 1
            }
        }
    }
    return 0
}

# shapes binned on a 5 um grid, for a quick search by place, each entry {shape owner}
proc index_shapes {entries} {
    set index [dict create]
    foreach entry $entries {
        lassign [lindex $entry 0] layer x1 y1 x2 y2
        for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
            for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
                dict lappend index $bx,$by $entry
            }
        }
    }
    return $index
}

# owners of the indexed shapes that touch any of the shapes
proc touching_owners {shapes index} {
    set owners {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
            for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
                if {![dict exists $index $bx,$by]} {
                    continue
                }
                foreach entry [dict get $index $bx,$by] {
                    if {[shapes_touch $shape [lindex $entry 0]]} {
                        lappend owners [lindex $entry 1]
                    }
                }
            }
        }
    }
    return [lsort -unique $owners]
}

# pin shapes of the net's present terminals
proc pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend shapes {*}[pin_shapes_of_bterm $bterm]
    }
    return $shapes
}

proc pin_shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc is_patch {statement} {
    set kinds [lmap item [lindex $statement 3] {lindex $item 0}]
    return [expr {$kinds eq {point rect}}]
}

# whether one layer of a via touches none of the kept wires, vias or pins
# Such a via leads nowhere, even where its other layer sits on a through wire.
proc open_via_side {i links kept shapes_name pins patches} {
    upvar 1 $shapes_name shapes
    set layers [lsort -unique [lmap shape $shapes($i) {lindex $shape 0}]]
    if {[llength $layers] < 2} {
        return 0
    }
    foreach layer $layers {
        set side [lmap shape $shapes($i) {expr {[lindex $shape 0] eq $layer ? $shape : [continue]}}]
        set joined [any_touch $side $pins]
        foreach j $links {
            if {!$joined && [dict exists $kept $j] && [any_touch $side $shapes($j)]} {
                set joined 1
            }
        }
        foreach k $patches {
            if {$joined || ![any_touch $side $shapes($k)]} {
                continue
            }
            foreach j $links {
                if {[dict exists $kept $j] && [any_touch $shapes($k) $shapes($j)]} {
                    set joined 1
                    break
                }
            }
        }
        if {!$joined} {
            return 1
        }
    }
    return 0
}

# wiring that still serves the net
# Branches that end on no present pin and on none of the anchor statements are cut back
# to their junction, and pieces that no longer reach one are dropped. A patch stays with the
# wire or via that it sits on.
proc serving_statements {net statements {anchors {}}} {
    set pins [pin_shapes $net]
    set count [llength $statements]
    set live {}
    for {set i 0} {$i < $count} {incr i} {
        set shapes($i) [statement_shapes $net [lindex $statements $i]]
        set links($i) {}
        if {![is_patch [lindex $statements $i]]} {
            lappend live $i
        }
    }
    foreach i $live {
        set terminal($i) [expr {[lindex $statements $i] in $anchors || [any_touch $shapes($i) $pins]}]
        foreach j $live {
            if {$j > $i && [any_touch $shapes($i) $shapes($j)]} {
                lappend links($i) $j
                lappend links($j) $i
            }
        }
    }

    # A patch that two wires or vias both touch joins them.
    for {set k 0} {$k < $count} {incr k} {
        if {$k in $live} {
            continue
        }
        set touching [lmap i $live {expr {[any_touch $shapes($i) $shapes($k)] ? $i : [continue]}}]
        foreach i $touching {
            foreach j $touching {
                if {$j > $i && $j ni $links($i)} {
                    lappend links($i) $j
                    lappend links($j) $i
                }
            }
        }
    }

    set patches [lmap k [lsearch -all [lmap statement $statements {is_patch $statement}] 1] {set k}]
    set kept [dict create]
    foreach i $live {
        dict set kept $i 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach i [dict keys $kept] {
            if {$terminal($i)} {
                continue
            }
            set degree 0
            foreach j $links($i) {
                if {[dict exists $kept $j]} {
                    incr degree
                }
            }
            if {$degree <= 1 || [open_via_side $i $links($i) $kept shapes $pins $patches]} {
                dict unset kept $i
                set changed 1
            }
        }
    }

    set reached [dict create]
    set queue {}
    foreach i [dict keys $kept] {
        if {$terminal($i)} {
            lappend queue $i
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        if {[dict exists $reached $i]} {
            continue
        }
        dict set reached $i 1
        foreach j $links($i) {
            if {[dict exists $kept $j] && ![dict exists $reached $j]} {
                lappend queue $j
            }
        }
    }

    set serving {}
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $reached $i]} {
            lappend serving [lindex $statements $i]
        } elseif {[is_patch [lindex $statements $i]]} {
            foreach j [dict keys $reached] {
                if {[any_touch $shapes($i) $shapes($j)]} {
                    lappend serving [lindex $statements $i]
                    break
                }
            }
        }
    }
    return $serving
}

# a wire segment cut back to what joins it
# Ends of the segment beyond its last via, crossing wire or pin are taken back to it. A
# segment that everything joins at one place is of no use and is dropped.
proc trim_segment {net segment others} {
    lassign $segment type layer taper items
    if {[llength $items] != 2 || [lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "point"} {
        return $segment
    }
    lassign [lindex $items 0] kind x1 y1
    lassign [lindex $items 1] kind x2 y2
    set horizontal [expr {$y1 == $y2}]
    set own [lindex [statement_shapes $net $segment] 0]
    set joins {}
    set solid [lmap statement $others {expr {[is_patch $statement] ? [continue] : $statement}}]
    foreach statement $others {
        if {![any_touch [list $own] [statement_shapes $net $statement]]} {
            continue
        }
        if {[is_patch $statement]} {
            # a patch that also touches another wire or via is a joint
            set patch [lindex [statement_shapes $net $statement] 0]
            foreach other $solid {
                if {[any_touch [list $patch] [statement_shapes $net $other]]} {
                    lassign $patch patch_layer px1 py1 px2 py2
                    lappend joins [list [expr {($px1 + $px2) / 2}] [expr {($py1 + $py2) / 2}]]
                    break
                }
            }
            continue
        }
        set points [lmap item [lindex $statement 3] {
            expr {[lindex $item 0] eq "point" ? [lrange $item 1 2] : [continue]}
        }]
        set vias [lsearch -index 0 -all [lindex $statement 3] via]
        if {[llength $vias] > 0 || [llength $points] == 1} {
            lappend joins {*}$points
            continue
        }
        lassign $points first second
        if {($horizontal && [lindex $first 1] == [lindex $second 1])
                || (!$horizontal && [lindex $first 0] == [lindex $second 0])} {
            lappend joins $first $second
        } else {
            lappend joins [expr {$horizontal ? [list [lindex $first 0] $y1] : [list $x1 [lindex $first 1]]}]
        }
    }
    foreach shape [pin_shapes $net] {
        if {[shapes_touch $own $shape]} {
            lassign $shape pin_layer px1 py1 px2 py2
            lappend joins [list $px1 $py1] [list $px2 $py2]
        }
    }
    if {[llength $joins] == 0} {
        return $segment
    }
    set axis [expr {$horizontal ? 0 : 1}]
    set low [expr {min([lindex $items 0 [expr {$axis + 1}]], [lindex $items 1 [expr {$axis + 1}]])}]
    set high [expr {max([lindex $items 0 [expr {$axis + 1}]], [lindex $items 1 [expr {$axis + 1}]])}]
    set along [lmap point $joins {expr {min(max([lindex $point $axis], $low), $high)}}]
    set start [tcl::mathfunc::min {*}$along]
    set end [tcl::mathfunc::max {*}$along]
    if {$start == $end} {
        return {}
    }
    if {$horizontal} {
        set items [list [list point $start $y1] [list point $end $y1]]
    } else {
        set items [list [list point $x1 $start] [list point $x1 $end]]
    }
    return [list $type $layer $taper $items]
}

# short wires from branch wire ends to the kept vias beside them, on a line with them
proc via_joints {net kept branch} {
    set vias {}
    foreach statement $kept {
        lassign $statement type layer taper items
        if {[llength $items] != 2 || [lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "via"} {
            continue
        }
        lassign [lindex $items 0] kind x y
        set via [find_via [lindex $items 1 1]]
        lappend vias [list $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    set segments {}
    foreach statement [concat $kept $branch] {
        lassign $statement type layer taper items
        if {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
            lappend segments [list $layer {*}[lrange [lindex $items 0] 1 2] {*}[lrange [lindex $items 1] 1 2]]
        }
    }
    set ends {}
    foreach statement $branch {
        lassign $statement type layer taper items
        if {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
            foreach item $items {
                lappend ends [list $layer {*}[lrange $item 1 2]]
            }
        } elseif {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "via"} {
            set via [find_via [lindex $items 1 1]]
            foreach via_layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                lappend ends [list $via_layer {*}[lrange [lindex $items 0] 1 2]]
            }
        }
    }
    set joints {}
    foreach end $ends {
        lassign $end layer px py
        foreach via $vias {
            lassign $via vx vy bottom top
            if {$layer ni [list $bottom $top] || ($px == $vx && $py == $vy) || !($px == $vx || $py == $vy)
                    || abs($px - $vx) + abs($py - $vy) > 600 || [on_segments $segments $layer $vx $vy]
                    || [on_segments $segments $layer $px $py 1]} {
                continue
            }
            lappend joints [list ROUTED $layer 0 [list [list point $vx $vy] [list point $px $py]]]
            lappend segments [list $layer $vx $vy $px $py]
        }
    }
    return $joints
}

# whether a point lies on the centre line of a wire segment of the layer, counting the
# segments that merely end there only when asked
proc on_segments {segments layer x y {inside 0}} {
    foreach segment $segments {
        lassign $segment segment_layer x1 y1 x2 y2
        if {$segment_layer ne $layer} {
            continue
        }
        if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            if {!$inside || !(($x == $x1 && $y == $y1) || ($x == $x2 && $y == $y2))} {
                return 1
            }
        }
    }
    return 0
}

# a net's wire rebuilt from statements
proc encode_statements {net statements} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $statements] == 0} {
        return
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    foreach statement $statements {
        lassign $statement type layer taper items
        set layer_object [[tech] findLayer $layer]
        if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer_object] ne "NULL"} {
            $encoder newPath $layer_object $type [$rule getLayerRule $layer_object]
        } else {
            $encoder newPath $layer_object $type
        }
        foreach item $items {
            switch [lindex $item 0] {
                point {$encoder addPoint [lindex $item 1] [lindex $item 2]}
                rect {$encoder addRect {*}[lrange $item 1 4]}
                via {
                    set via [find_via [lindex $item 1]]
                    if {[string match *dbTechVia* $via]} {
                        $encoder addTechVia $via
                    } else {
                        $encoder addVia $via
                    }
                }
            }
        }
    }
    $encoder end
}
