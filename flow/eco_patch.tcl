source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco_common.tcl

open_routing_stage final
add_test_modes
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# released state
set released_insts [dict create]
set released_masters [dict create]
foreach inst [[block] getInsts] {
    dict set released_insts [$inst getName] 1
    dict set released_masters [$inst getName] [[$inst getMaster] getName]
}
set released_nets [net_signatures]
set unloaded_before [dict create]
foreach inst [unloaded_cells] {
    dict set unloaded_before [$inst getName] 1
}
set chains_before [trace_chains]
set released_spef $results/final.spef
read_spef $released_spef
set timing_before [worst_slacks]

# registers by name without the cell-kind suffix
set register_by_base [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set register_by_base [register_base [plain_name [$inst getName]]] $inst
    }
}

# patch description
set points {}
set registers {}
set cells {}
set boundaries [dict create]
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
        point {lappend points [lrange $line 1 end]}
        register {lappend registers [lrange $line 1 end]}
        cell {lappend cells [lrange $line 1 end]}
        boundary {dict set boundaries [lindex $line 1] [lrange $line 2 end]}
    }
}
close $file
puts "eco: [llength $points] changed points, [llength $registers] new registers, [llength $cells] cells to copy"

# nets at the changed points before the change
set point_nets [dict create]
foreach point $points {
    lassign $point kind name pin bit
    set inst [point_instance $kind $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "changed point $name/$pin has no net in the layout"
    }
    dict set point_nets [list $kind $name $pin] [$iterm getNet]
}

# antenna share and gate area of those nets in the release
set released_antennas [dict create]
foreach net [lsort -unique [dict values $point_nets]] {
    dict set released_antennas $net [list [antenna_share $net $reports/antenna_net.rpt] [net_gate_area $net]]
}
file delete $reports/antenna_net.rpt

# new cells and the nets that they drive
set new_nets [dict create]
set new_insts {}
foreach register $registers {
    lassign $register name master pins
    set scan_master [dict get $scan_equivalents $master]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_master] [layout_name $name]]
    lappend new_insts $inst
    foreach {pin bit} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            dict set new_nets $bit [odb::dbNet_create [block] eco_net_$bit]
        }
    }
}
foreach cell $cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] eco_cell_[string trim $name _]]
    lappend new_insts $inst
    foreach {pin bit} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            dict set new_nets $bit [odb::dbNet_create [block] eco_net_$bit]
        }
    }
}

# source of a netlist bit: a new net, a released net, a tree to tap or a constant
proc source_of {bit} {
    global new_nets boundaries point_nets register_by_base
    if {[dict exists $new_nets $bit]} {
        return [list net [dict get $new_nets $bit]]
    }
    if {$bit in {0 1}} {
        return [list const $bit]
    }
    if {![dict exists $boundaries $bit]} {
        fail "netlist bit $bit has neither driver nor boundary"
    }
    set boundary [dict get $boundaries $bit]
    switch [lindex $boundary 0] {
        keep {
            return [list net [dict get $point_nets [lrange $boundary 1 3]]]
        }
        register {
            lassign $boundary - base pin
            if {![dict exists $register_by_base $base]} {
                fail "register $base is not in the layout"
            }
            return [list tap [[[dict get $register_by_base $base] findITerm $pin] getNet]]
        }
        instance {
            lassign $boundary - name pin
            set inst [[block] findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                fail "pin $name/$pin is not in the layout"
            }
            return [list tap [[$inst findITerm $pin] getNet]]
        }
        port {
            set bterm [[block] findBTerm [lindex $boundary 1]]
            if {$bterm eq "NULL"} {
                fail "port [lindex $boundary 1] is not in the layout"
            }
            return [list tap [$bterm getNet]]
        }
        const {
            return [list const [lindex $boundary 1]]
        }
        same {
            return [source_of [lindex $boundary 1]]
        }
        new_register {
            fail "new register output $bit has no net"
        }
    }
}

# connections
# Taps and ties wait for the cells' places. A new register's clock taps a leaf of its
# tree, and the scan pins are joined by the stitching.
set taps {}
set ties {}
proc join_pin {iterm bit kind} {
    global taps ties
    lassign [source_of $bit] how what
    switch $how {
        net {$iterm connect $what}
        tap {lappend ::taps [list $iterm $what $kind]}
        const {lappend ::ties [list $iterm $what]}
    }
}

foreach inst $new_insts spec [concat $registers $cells] {
    foreach {pin bit} [lindex $spec 2] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            $iterm connect [dict get $new_nets $bit]
        } else {
            join_pin $iterm $bit [expr {$pin eq "CLK" ? "clock" : "data"}]
        }
    }
}
foreach point $points {
    lassign $point kind name pin bit
    set iterm [[point_instance $kind $name] findITerm $pin]
    lassign [source_of $bit] how what
    if {$how eq "net" && $what eq [$iterm getNet]} {
        continue
    }
    $iterm disconnect
    join_pin $iterm $bit data
}

# first places, from the placed pins around each new cell
estimate_places $new_insts

# taps, each on the nearest net of its tree that has room
foreach tap $taps {
    lassign $tap iterm root kind
    set net [nearest_tap $root $kind [iterm_place $iterm]]
    $iterm connect $net
}
foreach tie $ties {
    lassign $tie iterm value
    set cell [expr {$value ? $tie_high : $tie_low}]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $cell 0]] [unique_name eco_tie]]
    set net [odb::dbNet_create [block] [unique_name eco_tie_net]]
    [$inst findITerm [lindex $cell 1]] connect $net
    $iterm connect $net
    lappend new_insts $inst
    place_at $inst [iterm_place $iterm]
}
estimate_places $new_insts
puts "eco: [place_beside_registers $points $new_insts] gates placed beside the registers that they feed"

# antenna diodes
# A gate that takes over a register's data pin brings less gate area than the pin that
# the net lost. A net whose share of its antenna limit, grown for the wire that the route
# adds, would pass what the flow's antenna margin leaves gets a diode beside the gate,
# since the frozen layers leave no room for a bridge.
set eco_antenna_growth 1.1
set diodes 0
dict for {net item} $released_antennas {
    lassign $item share area
    set now [net_gate_area $net]
    if {$now <= 0 || $share * ($area / $now) * $eco_antenna_growth <= 1 - $antenna_margin / 100.0} {
        continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        continue
    }
    set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $diode_cell] [unique_name eco_diode]]
    [$diode findITerm A] connect $net
    place_at $diode [centre_of $gate]
    incr diodes
}
puts "eco: $diodes antenna diodes beside gates on nets near their antenna limit"

# sweep
# Released cells that the change leaves without a load go, and so do their own drivers
# once they are left without one.
set swept {}
while 1 {
    set found 0
    foreach inst [unloaded_cells] {
        set name [$inst getName]
        if {[dict exists $unloaded_before $name] || ![dict exists $released_insts $name]} {
            continue
        }
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        lappend swept [list $name [[$inst getMaster] getName] "no load on [lmap net $outputs {$net getName}]"]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr found
    }
    if {!$found} {
        break
    }
}
puts "eco: [llength $swept] released cells swept"

# first legal places, with the fill under them taken out
legalize_new_cells

# scan
set new_registers [lrange $new_insts 0 [expr {[llength $registers] - 1}]]
foreach inst $new_registers {
    stitch_register $inst
}

# repair of the new nets
# Every released cell and every released net is held, so that repair sizes and buffers
# only the nets that the patch added. A released net whose pins changed keeps most of
# its wiring, which a repeater would cut into. Nets whose pins changed get estimated
# wires for the report and the rest keep the released extraction. The setup margin is
# smaller than the flow's, because released paths that end below it cannot be repaired
# here. Repeaters leave out the smallest buffers, as in the flow's own repair at the top.
set eco_setup_margin 0.1
set held {}
foreach inst [[block] getInsts] {
    if {[dict exists $released_insts [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells
            && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $released_nets $name] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set estimated [load_parasitics $released_nets $released_spef $eco_dir/released_kept.spef]
puts "eco: $estimated released nets changed their pins and take estimated wires"
if {[info exists repeater_dont_use]} {
    set_dont_use $repeater_dont_use
}
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold

# placement of the repair's cells
legalize_new_cells
foreach object $held {
    $object setDoNotTouch 0
}
global_connect
check_placement
check_supplies
load_parasitics $released_nets $released_spef $eco_dir/released_kept.spef
set timing_after [worst_slacks]
set chains_after [trace_chains]

# database, netlist and layout
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $fill_cells $eco_dir/eco.v

# changed nets
set out [open $eco_dir/eco_nets.txt w]
set changed_nets 0
set released_after [net_signatures]
dict for {net pins} $released_after {
    if {![dict exists $released_nets $net]} {
        puts $out [list $net new $pins {}]
        incr changed_nets
        continue
    }
    set before [dict get $released_nets $net]
    if {$pins ne $before} {
        set gained [lmap pin $pins {if {$pin in $before} continue; set pin}]
        set lost [lmap pin $before {if {$pin in $pins} continue; set pin}]
        puts $out [list $net changed $gained $lost]
        incr changed_nets
    }
}
dict for {net pins} $released_nets {
    if {![dict exists $released_after $net]} {
        puts $out [list $net removed {} $pins]
        incr changed_nets
    }
}
close $out

# summary
set lines {}
set added [dict create]
foreach inst [[block] getInsts] {
    if {[dict exists $released_insts [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![dict exists $added $master]} {
        dict set added $master [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $added $master] count x0 y0 x1 y1
    dict set added $master [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set total 0
lappend lines "cells added"
foreach master [lsort [dict keys $added]] {
    lassign [dict get $added $master] count x0 y0 x1 y1
    incr total $count
    lappend lines [format "  %-20s %5d  x %.2f to %.2f um, y %.2f to %.2f um" $master $count \
        [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}
lappend lines "  total $total"
set removed [dict create]
foreach item $swept {
    dict set removed [lindex $item 0] "[lindex $item 1], swept: [lindex $item 2]"
}
set fill_counts [dict create]
dict for {name -} $released_insts {
    if {[[block] findInst $name] eq "NULL" && ![dict exists $removed $name]} {
        dict incr fill_counts [dict get $released_masters $name]
    }
}
set fill_removed [tcl::mathop::+ 0 {*}[dict values $fill_counts]]

# removed and added cells by name, for the frozen comparison
set out [open $eco_dir/eco_cells.txt w]
dict for {name -} $released_insts {
    if {[[block] findInst $name] ne "NULL"} {
        continue
    }
    set reason [expr {[dict exists $removed $name] ? "swept" : "fill"}]
    puts $out [list removed [plain_name $name] [dict get $released_masters $name] $reason]
}
foreach inst [[block] getInsts] {
    if {![dict exists $released_insts [$inst getName]]} {
        puts $out [list added [plain_name [$inst getName]] [[$inst getMaster] getName]]
    }
}
close $out
lappend lines "cells removed: [expr {[dict size $removed] + $fill_removed}]"
dict for {name reason} $removed {
    lappend lines "  $name ($reason)"
}
dict for {master count} $fill_counts {
    lappend lines "  $count $master, [expr {$master in $fill_cells ? "fill under new cells" : "removed, with no reason known"}]"
}
lappend lines "registers whose next state changed: [llength [lsort -unique [lmap point $points {lindex $point 1}]]]"
foreach point $points {
    lappend lines "  [lindex $point 1] [lindex $point 2]"
}
lappend lines "new registers: [llength $new_registers]"
foreach inst $new_registers {
    lassign [centre_of $inst] x y
    lappend lines [format "  %s %s at %.2f %.2f um, clock %s" [plain_name [$inst getName]] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [[[$inst findITerm CLK] getNet] getName]]
}
lappend lines "scan chains (flops before, after)"
dict for {chain before} $chains_before {
    set after [dict get $chains_after $chain]
    lappend lines [format "  chain %d: %d, %d%s" $chain [lindex $before 0] [lindex $after 0] \
        [expr {[lindex $after 1] ? "" : ", does not reach its scan_out"}]]
}
lappend lines "changed nets: $changed_nets (eco_nets.txt); added and removed cells by name in eco_cells.txt"

# clock arrivals at the new crossings between clk_upd and clk_sym
set sides [dict create clk_upd {} clk_sym {}]
set crossing_registers $new_registers
foreach point $points {
    lappend crossing_registers [point_instance [lindex $point 0] [lindex $point 1]]
}
foreach inst [lsort -unique $crossing_registers] {
    if {[$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[dict exists $sides $domain] && ($domain eq "clk_upd" || $inst in $new_registers)} {
        dict lappend sides $domain [layout_name [plain_name [$inst getName]]]/CLK
    }
}
lappend lines "clock arrival at the registers of the new crossings (ns, clk_upd side, clk_sym side, largest difference; limit 0.7)"
foreach scene [expr {[llength [dict get $sides clk_upd]] && [llength [dict get $sides clk_sym]] ? {slow fast} : {}}] {
    set arrivals [dict create]
    dict for {domain pins} $sides {
        dict set arrivals $domain [lmap pin $pins {clock_arrival $pin $scene}]
    }
    set upd [dict get $arrivals clk_upd]
    set sym [dict get $arrivals clk_sym]
    set low [expr {min([tcl::mathfunc::min {*}$upd], [tcl::mathfunc::min {*}$sym])}]
    set high [expr {max([tcl::mathfunc::max {*}$upd], [tcl::mathfunc::max {*}$sym])}]
    set worst [expr {max(abs([tcl::mathfunc::max {*}$upd] - [tcl::mathfunc::min {*}$sym]), abs([tcl::mathfunc::max {*}$sym] - [tcl::mathfunc::min {*}$upd]))}]
    lappend lines [format "  %-5s clk_upd %.3f to %.3f (%d), clk_sym %.3f to %.3f (%d), difference up to %.3f" $scene \
        [tcl::mathfunc::min {*}$upd] [tcl::mathfunc::max {*}$upd] [llength $upd] \
        [tcl::mathfunc::min {*}$sym] [tcl::mathfunc::max {*}$sym] [llength $sym] $worst]
}
lappend lines "worst slack by scene, released extraction with estimated wires on changed and new nets (setup, hold; before, after)"
foreach {scene before} $timing_before {
    set after [dict get $timing_after $scene]
    lappend lines [format "  %-12s setup %.3f, %.3f ns  hold %.3f, %.3f ns" $scene \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
set out [open $reports/eco_summary.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# chain lengths in the form of the stitching report
dict for {chain after} $chains_after {
    lassign $after length complete first last
    puts "scan chain $chain: $length flops, from $first to $last"
}

# paths through the patch
set endpoints {}
foreach point $points {
    lassign $point kind name pin
    lappend endpoints [get_pins [layout_name $name]/$pin]
}
foreach inst $new_registers {
    lappend endpoints [get_pins [layout_name [plain_name [$inst getName]]]/D]
    lappend endpoints [get_pins [layout_name [plain_name [$inst getName]]]/SCD]
}
set starts [lmap inst $new_registers {get_pins [layout_name [plain_name [$inst getName]]]/CLK}]
report_checks -path_delay max -to $endpoints -group_path_count 10 -format end > $reports/eco_setup.rpt
report_checks -path_delay min -to $endpoints -group_path_count 10 -format end > $reports/eco_hold.rpt
report_checks -path_delay max -from $starts -group_path_count 10 -format end >> $reports/eco_setup.rpt
report_checks -path_delay min -from $starts -group_path_count 10 -format end >> $reports/eco_hold.rpt
report_checks -path_delay max -to $endpoints -format full_clock_expanded -fields {slew cap fanout} >> $reports/eco_setup.rpt
report_checks -path_delay min -to $endpoints -format full_clock_expanded -fields {slew cap fanout} >> $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
