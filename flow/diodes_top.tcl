# diodes at the lanes' pins
# The lane's abstract carries no antenna figures, so a net that crosses its edge can
# break the rule in the layout while the check passes. A diode goes beside each lane
# input, inside the top, and beside each gate that a lane output drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0

proc add_diode {net x y} {
    global diode_master diode_count
    set diode [odb::dbInst_create [block] $diode_master diode_block_$diode_count]
    incr diode_count
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach name $lane_names {
    set lane [[block] findInst $name]
    set lane_bottom [microns [[$lane getBBox] yMin]]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            add_diode $net [microns $x] [expr {$lane_bottom - 2 * $row_height}]
            continue
        }
        foreach sink [$net getITerms] {
            if {$sink eq $iterm || ![$sink isInputSignal] || [is_macro [$sink getInst]]} {
                continue
            }
            lassign [$sink getAvgXY] found x y
            add_diode $net [microns $x] [microns $y]
        }
    }
}
puts "diodes at the lanes' pins: $diode_count"
global_connect
detailed_placement
