proc ports_matching {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $glob $name]} {
            set bit 0
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend found [list $bit $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set die [[block] getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# centre of each cluster along its edge
set west_lane [[block] findInst [lindex $ring_channel 0]]
set east_lane [[block] findInst [lindex $ring_channel 1]]
set anchors [dict create \
    centre [expr {($die_left + $die_right) / 2.0}] \
    band [expr {($band_bottom + $band_top) / 2.0}] \
    ring [expr {([microns [[$west_lane getBBox] xMax]] + [microns [[$east_lane getBBox] xMin]]) / 2.0}]]

set placed [dict create]
foreach {edge anchor groups} $pin_sides {
    set offsets {}
    set position 0.0
    set first 1
    foreach {group patterns} $groups {
        if {!$first} {
            set position [expr {$position + $pin_group_gap - $pin_pitch}]
        }
        set first 0
        foreach pattern $patterns {
            set names [ports_matching $pattern]
            if {$names eq {}} {
                fail "pin pattern $pattern matches no port"
            }
            foreach name $names {
                lappend offsets $name $position
                set position [expr {$position + $pin_pitch}]
            }
        }
    }

    # The cluster is centred on its anchor, and on the south edge clk_dsp sits exactly on
    # the centre line.
    set span [expr {$position - $pin_pitch}]
    set start [expr {[dict get $anchors $anchor] - $span / 2.0}]
    if {[dict exists $offsets $centre_pin]} {
        set start [expr {[dict get $anchors $anchor] - [dict get $offsets $centre_pin]}]
    }
    set track [expr {$edge in {north south} ? $site_width : 0.42}]
    set start [expr {$track * round($start / $track)}]
    set layer [dict get $pin_layers $edge]
    foreach {name offset} $offsets {
        set along [expr {$start + $offset}]
        switch $edge {
            west  {set location [list $die_left $along]}
            east  {set location [list $die_right $along]}
            north {set location [list $along $die_top]}
            south {set location [list $along $die_bottom]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set placed $name $edge
    }
}

set missing {}
foreach bterm [[block] getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {$missing ne {}} {
    fail "ports without a side: $missing"
}
