set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
set layout $::env(CHECK_LAYOUT)
set map_file $::env(SPARE_MAP)
set mode [expr {[info exists ::env(SPARE_MAP_MODE)] ? $::env(SPARE_MAP_MODE) : "write"}]
source $root/flow/ihp-sg13g2.tcl
source $root/flow/$level.cfg.tcl
if {![info exists blocks]} {
    set blocks {}
}
if {$mode ni {write check}} {
    puts "FAIL  spare map: SPARE_MAP_MODE is write or check, not $mode"
    exit 1
}

# layout
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach block $blocks {
    read_lef [dict get [block_views $block] lef]
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# the clock of a spare flop
# The trace climbs the tree's buffers, inverters and delay cells to a clock port or to a
# root cell of spare_clock_roots. It stops at a clock gate with an error, because a spare
# flop is clocked from the ungated net of its domain.
proc spare_clock {inst} {
    global spare_clock_roots clock_gate_cells
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "clock pin open"
        }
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
            error "clock net [$net getName] has no driver"
        }
        set name [$driver getName]
        if {[dict exists $spare_clock_roots $name]} {
            return [dict get $spare_clock_roots $name]
        }
        set master [[$driver getMaster] getName]
        if {$master in $clock_gate_cells} {
            error "clocked behind the clock gate $name"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            error "clocked from $name ($master), neither a tree cell nor a clock root"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock trace deeper than 64 cells"
}

# spares by name, with the flops' clocks
set rows [dict create]
set errors {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
        lappend errors "$name is not named spare_<group>_<kind>_<index>"
        continue
    }
    set domain -
    if {$kind eq "flop"} {
        if {[catch {spare_clock $inst} domain]} {
            lappend errors "$name $domain"
            continue
        }
    }
    lassign [$inst getLocation] x y
    dict set rows $name [list [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $scale}]] [format %.3f [expr {double($y) / $scale}]] \
        [$inst getOrient] $group $domain]
}
foreach message $errors {
    puts "FAIL  spare map: $message"
}
if {[llength $errors] > 0} {
    exit 1
}
set flops [dict filter $rows script {name row} {expr {[lindex $row 5] ne "-"}}]
set groups [lsort -unique [lmap {name row} $rows {lindex $row 4}]]

if {$mode eq "write"} {
    set columns {instance cell x_um y_um orientation group clock_domain}
    set stream [open $map_file.tmp w]
    puts $stream "# spare cells of $level, grade $grade, written by scripts/spare_map.tcl from $layout"
    puts $stream "# x_um and y_um give the placement origin as in DEF, and clock_domain is set for flops only"
    puts $stream "# [join $columns \t]"
    foreach name [lsort -dictionary [dict keys $rows]] {
        puts $stream [join [concat $name [dict get $rows $name]] \t]
    }
    close $stream
    file rename -force $map_file.tmp $map_file
    set domains {}
    foreach domain [lsort -unique [lmap row [dict values $flops] {lindex $row 5}]] {
        lappend domains "[llength [lsearch -all -index 5 [dict values $flops] $domain]] on $domain"
    }
    puts "INFO  spare map: [dict size $rows] spares in [llength $groups] groups, flops [join $domains {, }], written to $map_file"
    exit 0
}

# read-back of a map against the layout
set stream [open $map_file]
set mapped [dict create]
set source ""
set line_number 0
set malformed 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string match #* $line]} {
        regexp {from (\S+)$} $line -> source
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]] || [dict exists $mapped [lindex $fields 0]]} {
        puts "FAIL  spare map line $line_number: not a row of seven fields with a position, or a repeated instance: $line"
        incr malformed
        continue
    }
    dict set mapped [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
puts "INFO  spare map: $map_file, written from [expr {$source eq "" ? "an unnamed layout" : $source}], against $layout"

set differences $malformed
proc difference {kind name text} {
    global differences
    puts "FAIL  spare $kind: $name $text"
    incr differences
}
dict for {name row} $mapped {
    if {![dict exists $rows $name]} {
        difference missing $name "([lindex $row 0] at [lindex $row 1], [lindex $row 2]) is not in the layout"
        continue
    }
    lassign $row cell x y orientation group domain
    lassign [dict get $rows $name] found_cell found_x found_y found_orientation found_group found_domain
    if {$found_cell ne $cell} {
        difference re-sized $name "is $found_cell, mapped $cell"
    }
    if {$found_x != $x || $found_y != $y || $found_orientation ne $orientation} {
        difference moved $name "stands at $found_x, $found_y $found_orientation, mapped $x, $y $orientation"
    }
    if {$found_group ne $group} {
        difference group $name "belongs to $found_group, mapped $group"
    }
    if {$found_domain ne $domain} {
        difference re-clocked $name "is clocked from $found_domain, mapped $domain"
    }
}
dict for {name row} $rows {
    if {![dict exists $mapped $name]} {
        difference extra $name "([lindex $row 0] at [lindex $row 1], [lindex $row 2]) is not in the map"
    }
}
if {$differences > 0} {
    puts "spare map check: $differences failed"
    exit 1
}
puts "PASS  spare map: all [dict size $rows] spares in [llength $groups] groups and [dict size $flops] flops' clocks match"
