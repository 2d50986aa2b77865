# ports along the south edge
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

set offsets {}
set x 0.0
set first 1
foreach {group patterns} $pin_groups {
    if {!$first} {
        set x [expr {$x + $pin_group_gap - $pin_pitch}]
    }
    set first 0
    set pitch [expr {$group eq "clock" ? $clock_pin_gap : $pin_pitch}]
    foreach pattern $patterns {
        set names [ports_matching $pattern]
        if {$names eq {}} {
            fail "pin pattern $pattern matches no port"
        }
        foreach name $names {
            dict set offsets $name $x
            set x [expr {$x + $pitch}]
        }
    }
}

set placed [dict size $offsets]
set total [llength [[block] getBTerms]]
if {$placed != $total} {
    set missing {}
    foreach bterm [[block] getBTerms] {
        if {![dict exists $offsets [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    fail "ports without a place on the south edge: $missing"
}

# clk_dsp on the centre line
set die [[block] getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set track [expr {2 * $site_width}]
set shift [expr {$track * round(($centre - [dict get $offsets clk_dsp]) / $track)}]
foreach {name offset} $offsets {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$offset + $shift}] 0] \
        -force_to_die_boundary
}
