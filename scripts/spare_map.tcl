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

# spares that a change in metal has used
# SPARE_USED names the change's list of used spares (instance, cell, group, use). Without
# it every spare is free.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set stream [open $::env(SPARE_USED)]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 3] in {"" -}} {
            puts "FAIL  spare map: $::env(SPARE_USED) holds a line that is not instance, cell, group and use: $line"
            exit 1
        }
        dict set used [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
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

# wiring of a spare against the state that the map gives it
# A free spare is wired as the pool placed it: a combinational cell with every input on
# its group's tie nets and its output open, a flop with D on a tie, a diode open and a tie
# cell loading its own group's spares alone. A used spare has its output on a net and at
# least one input off the ties. Inputs that its function does not need may stay on a tie,
# such as the second input of a nand2 used as an inverter. Gives the faults found.
proc wiring_faults {inst group kind state} {
    set ties "spare_${group}_tie_*"
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
            lappend outputs [$mterm getName] $name
        } elseif {$kind ne "flop" || [$mterm getName] eq "D"} {
            lappend inputs [$mterm getName] $name
        }
    }
    set faults {}
    switch -- $kind {
        tiehi - tielo {
            set strangers {}
            foreach {pin name} $outputs {
                if {$name eq ""} {
                    continue
                }
                foreach iterm [[[$inst getBlock] findNet $name] getITerms] {
                    if {![$iterm isOutputSignal] && ![string match spare_${group}_* [[$iterm getInst] getName]]} {
                        lappend strangers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    }
                }
            }
            if {$state eq "free" && [llength $strangers] > 0} {
                lappend faults "ties [join [lrange $strangers 0 2] {, }] beside its group's spares"
            } elseif {$state eq "used" && [llength $strangers] == 0} {
                lappend faults "ties nothing beside its group's spares"
            }
        }
        diode {
            lassign $inputs pin name
            if {$state eq "free" && $name ne ""} {
                lappend faults "$pin on $name"
            } elseif {$state eq "used" && $name eq ""} {
                lappend faults "$pin open"
            }
        }
        default {
            set off_tie {}
            foreach {pin name} $inputs {
                if {$name eq ""} {
                    lappend faults "$pin open"
                } elseif {![string match $ties $name]} {
                    lappend off_tie $pin
                }
            }
            set driven [lmap {pin name} $outputs {expr {$name eq "" ? [continue] : "$pin on $name"}}]
            if {$state eq "free"} {
                if {[llength $off_tie] > 0} {
                    lappend faults "[join $off_tie ,] off its ties"
                }
                if {$kind ne "flop" && [llength $driven] > 0} {
                    lappend faults "[join $driven {, }]"
                }
            } else {
                if {[llength $off_tie] == 0} {
                    lappend faults "no input off its ties"
                }
                if {[llength $driven] == 0} {
                    lappend faults "output open"
                }
            }
        }
    }
    return $faults
}

# spares by name, with the flops' clocks
set rows [dict create]
set kinds [dict create]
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
    set use [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 2] : "-"}]
    dict set rows $name [list [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $scale}]] [format %.3f [expr {double($y) / $scale}]] \
        [$inst getOrient] $group $domain $use]
    dict set kinds $name [list $inst $group $kind]
}
dict for {name entry} $used {
    if {![dict exists $rows $name]} {
        lappend errors "$name of the used list is not a spare of the layout"
    } elseif {[lindex $entry 0] ne [lindex [dict get $rows $name] 0]} {
        lappend errors "$name is [lindex [dict get $rows $name] 0], listed as used [lindex $entry 0]"
    }
}
foreach message $errors {
    puts "FAIL  spare map: $message"
}
if {[llength $errors] > 0} {
    exit 1
}
set flops [dict filter $rows script {name row} {expr {[lindex $row 5] ne "-"}}]
set groups [lsort -unique [lmap {name row} $rows {lindex $row 4}]]
set used_count [llength [lmap row [dict values $rows] {expr {[lindex $row 6] eq "-" ? [continue] : 1}}]]

# A map is written only where the layout's wiring agrees with the used list.
if {$mode eq "write"} {
    set wiring 0
    dict for {name entry} $kinds {
        lassign $entry inst group kind
        set state [expr {[lindex [dict get $rows $name] 6] eq "-" ? "free" : "used"}]
        set faults [wiring_faults $inst $group $kind $state]
        if {[llength $faults] > 0} {
            puts "FAIL  spare wiring: $name [expr {$state eq "free" ? "not in the used list" : "listed as used"}]: [join $faults {; }]"
            incr wiring
        }
    }
    if {$wiring > 0} {
        puts "spare map: $wiring spares wired otherwise than the used list says, no map written"
        exit 1
    }
    set columns {instance cell x_um y_um orientation group clock_domain use}
    set stream [open $map_file.tmp w]
    puts $stream "# spare cells of $level, grade $grade, written by scripts/spare_map.tcl from $layout"
    puts $stream "# x_um and y_um give the placement origin as in DEF, and clock_domain is set for flops only"
    puts $stream "# use names what a change in metal made of the spare, and is - for a free spare"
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
    puts "INFO  spare map: [dict size $rows] spares in [llength $groups] groups, $used_count used and\
        [expr {[dict size $rows] - $used_count}] free, flops [join $domains {, }], written to $map_file"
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
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]] || [lindex $fields 7] eq ""
            || [dict exists $mapped [lindex $fields 0]]} {
        puts "FAIL  spare map line $line_number: not a row of eight fields with a position and a use, or a repeated instance: $line"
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
    lassign $row cell x y orientation group domain use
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
    set state [expr {$use eq "-" ? "free" : "used"}]
    lassign [dict get $kinds $name] inst found_group kind
    set faults [wiring_faults $inst $found_group $kind $state]
    if {[llength $faults] > 0} {
        difference wiring $name "mapped $state[expr {$state eq "used" ? " ($use)" : ""}]: [join $faults {; }]"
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
set mapped_used [llength [lmap row [dict values $mapped] {expr {[lindex $row 6] eq "-" ? [continue] : 1}}]]
puts "PASS  spare map: all [dict size $rows] spares in [llength $groups] groups and [dict size $flops] flops' clocks match,\
    $mapped_used used and [expr {[dict size $mapped] - $mapped_used}] free as wired"
