# scan flops in place of plain ones
# The swap is done on the database because OpenROAD's scan_replace crashes on this kit
# once the grid is built. Reset synchronizers stay plain, so that a shift can never
# reset the chains.
proc driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc reset_synchronizer_flops {} {
    global tie_high scan_equivalents
    set plain [dict keys $scan_equivalents]
    set first_stages {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $plain} {
            continue
        }
        if {[string match *stage1* [$inst getName]]
                && [driver_master [pin_net $inst D]] eq [lindex $tie_high 0]} {
            lappend first_stages $inst
        }
    }
    set flops $first_stages
    foreach stage1 $first_stages {
        set q [pin_net $stage1 Q]
        foreach iterm [$q getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops [$iterm getInst]
            }
        }
    }
    return $flops
}

set kept [reset_synchronizer_flops]
set kept_names [lmap inst $kept {$inst getName}]
set other_plain {}
if {[info exists scan_kept_plain]} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict keys $scan_equivalents]} {
            continue
        }
        foreach pattern $scan_kept_plain {
            if {[string match $pattern [$inst getName]]} {
                lappend other_plain [$inst getName]
                break
            }
        }
    }
    puts "scan swap: [llength $other_plain] other flops kept plain: $other_plain"
}
set swapped 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_equivalents $master_name] || [$inst getName] in $kept_names
            || [$inst getName] in $other_plain} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_equivalents $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] reset synchronizer flops kept plain: $kept_names"
