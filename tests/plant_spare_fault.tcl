source [file join [file dirname [info script]] .. flow common.tcl]

# copy of a saved stage with one spare off its tie, or without it
set copy $::env(FAULT_DIR)
set stage $::env(FAULT_STAGE)
set fault [expr {[info exists ::env(FAULT_KIND)] ? $::env(FAULT_KIND) : "input"}]
read_views
read_db $results/$stage.odb

set names {}
foreach inst [[block] getInsts] {
    if {[string match spare_*_nand2_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set spare [[block] findInst [lindex [lsort -dictionary $names] 0]]
regexp {^spare_([^_]+)_} [$spare getName] -> group

# The input goes onto the reset net of its group's flop, a design net beside it, and the
# output stays open, so the spare is not in use. The database refuses to change a
# dont_touch instance or net, so the marks are lifted for the change and set again.
switch -- $fault {
    input {
        set pin [$spare findITerm B]
        set tie [$pin getNet]
        set net [[[[block] findInst spare_${group}_flop_0] findITerm RESET_B] getNet]
        $spare setDoNotTouch 0
        $tie setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        $spare setDoNotTouch 1
        $tie setDoNotTouch 1
        set text "planted: [$spare getName] B moved from [$tie getName] to [$net getName]"
    }
    removed {
        set text "planted: [$spare getName] removed"
        set ties [lmap iterm [$spare getITerms] {
            expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] ? [$iterm getNet] : [continue]}
        }]
        $spare setDoNotTouch 0
        foreach tie $ties {
            $tie setDoNotTouch 0
        }
        odb::dbInst_destroy $spare
        foreach tie $ties {
            $tie setDoNotTouch 1
        }
    }
    default {
        fail "FAULT_KIND is input or removed, not $fault"
    }
}

write_db $copy/$stage.odb
write_def $copy/$stage.def
puts $text
set report [open $::env(TIMING_REPORT) w]
puts $report $text
close $report
