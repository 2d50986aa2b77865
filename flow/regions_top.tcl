# placement guides by instance name
# The regions are inclusive: their members stay inside, and other cells may share them.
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
        if {[is_macro $inst]} {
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
