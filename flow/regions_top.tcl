# placement guides by instance name
# The regions are inclusive: their members stay inside, and other cells may share them.
# A cell joins the first guide that matches it.
proc add_guide {name box patterns} {
    global site_width row_height core_left core_bottom
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [dbu [snap $x0 $site_width $core_left]] [dbu [snap $y0 $row_height $core_bottom]] \
        [dbu [snap $x1 $site_width $core_left]] [dbu [snap $y1 $row_height $core_bottom]]
    set group [odb::dbGroup_create $region $name]

    set members 0
    foreach inst [[block] getInsts] {
        if {[is_macro $inst] || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        fail "placement guide $name holds no instance"
    }
    puts [format "guide %s: %d cells in %.0f x %.0f um" $name $members [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# registers that drive an output port alone, at that port
# The port's budget leaves the wire from such a register half a clk_dsp period, so the
# register stands beside its pin, and the long wire from the logic that feeds it gets the
# whole period. The box is centred on the point of the rows nearest the pin: the macros'
# keep-outs leave no rows at the pins themselves.
proc nearest_row_point {x y} {
    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [microns [$box xMin]]), [microns [$box xMax]])}]
        set py [expr {min(max($y, [microns [$box yMin]]), [microns [$box yMax]])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    if {$best eq ""} {
        fail "no rows for a placement guide"
    }
    return $best
}

foreach {port patterns} $port_guides {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port for a placement guide"
    }
    set pin [$bterm getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lassign [nearest_row_point $x $y] distance px py
    set half [expr {$port_guide_size / 2.0}]
    set x0 [expr {max($core_left, $px - $half)}]
    set y0 [expr {max($core_bottom, $py - $half)}]
    set x1 [expr {min($core_right, $px + $half)}]
    set y1 [expr {min($core_top, $py + $half)}]
    puts [format "guide port_%s: rows %.1f um from the pin" $port $distance]
    add_guide port_$port [list $x0 $y0 $x1 $y1] $patterns
}

# units of the band
set band_width [expr {$band_right - $band_left}]
set band_height [expr {$band_top - $band_bottom}]
foreach {name fractions patterns} $placement_guides {
    lassign $fractions x0 y0 x1 y1
    add_guide $name [list \
        [expr {$band_left + $x0 * $band_width}] [expr {$band_bottom + $y0 * $band_height}] \
        [expr {$band_left + $x1 * $band_width}] [expr {$band_bottom + $y1 * $band_height}]] $patterns
}

# each input capture's logic along its own macro's pins
# The read data pins drive at most 60 fF, so the read registers must sit at the pins.
foreach name $capture_names {
    set box [[macro_under $name] getBBox]
    set y0 [expr {[microns [$box yMax]] + $macro_halo}]
    add_guide $name [list [microns [$box xMin]] $y0 [microns [$box xMax]] [expr {$y0 + $capture_guide_depth}]] \
        [list $name.*]
}
