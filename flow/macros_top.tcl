set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc snap {value pitch origin} {
    return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc instance_of {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

# the memory macro inside a wrapper instance
proc macro_under {prefix} {
    set found {}
    foreach inst [macro_instances] {
        if {[string match $prefix.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one macro under $prefix, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# lanes in a row along the north edge
# R0 keeps every lane pin on the south edge, facing the band.
set lane_y [snap [expr {$core_top - $lane_margin - $lane_height}] $row_height $core_bottom]
set x [expr {$core_left + $lane_margin}]
foreach name $lane_names {
    place_fixed [instance_of $name] [snap $x $site_width $core_left] $lane_y R0
    set x [expr {$x + $lane_width + $lane_channel}]
}
set band_left $core_left
set band_right $core_right
set band_bottom $core_bottom
set band_top $lane_y

# input captures along the south edge
# Mirrored about x, so that the pins on the macro's lower edge face north into the band.
# Two stand on each side of the central gap that holds the clock block and south pins.
set captures [lmap name $capture_names {macro_under $name}]
set capture_master [[lindex $captures 0] getMaster]
set capture_width [microns [$capture_master getWidth]]
set capture_height [microns [$capture_master getHeight]]
set west_x [expr {$core_left + $lane_margin}]
set east_x [expr {$core_right - $lane_margin - 2 * $capture_width - $capture_gap}]
set capture_x [list $west_x [expr {$west_x + $capture_width + $capture_gap}] \
    $east_x [expr {$east_x + $capture_width + $capture_gap}]]
foreach inst $captures x $capture_x {
    place_fixed $inst [snap $x $site_width $core_left] $core_bottom $capture_orientation
}
set capture_top [expr {$core_bottom + $capture_height}]

# engine memories side by side at the centre of the band
set memories [lmap name $engine_memories {macro_under $name}]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_row [expr {2 * $memory_width + $engine_memory_gap}]
set memory_y [snap [expr {($capture_top + $band_top - $memory_height) / 2.0}] $row_height $core_bottom]
set x [expr {($core_left + $core_right - $memory_row) / 2.0}]
foreach inst $memories {
    place_fixed $inst [snap $x $site_width $core_left] $memory_y $engine_memory_orientation
    set x [expr {$x + $memory_width + $engine_memory_gap}]
}

# keep-out round every block and memory
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
