source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco_common.tcl
source $flow_dir/eco_wiring.tcl

# A change in metal and vias alone: spare cells of the released pool take the new logic,
# and only pins move between nets. No cell is added, removed, moved or resized.
open_routing_stage final
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# released state
set released_nets [net_signatures]
set released_cells [dict create]
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set chains_before [trace_chains]
set used {}
set moves {}

proc instance {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name is not in the released top"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[plain_name [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_cell {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        fail "net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

# A spare is taken only while every input is free or on one of its group's tie nets.
proc spare {group function use} {
    global used
    set inst [instance spare_${group}_$function]
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![string match spare_${group}_tie_* [$net getName]]} {
            fail "spare_${group}_$function is in use already"
        }
    }
    lappend used [list [$inst getName] [[$inst getMaster] getName] $group $use [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    return $inst
}

proc move_pin {inst pin net} {
    global moves
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend moves [list [plain_name [$inst getName]]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    return [odb::dbNet_create [block] $name]
}

# the net itself or a buffered copy of it
proc is_copy_of {net source} {
    if {$net eq $source} {
        return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    return [expr {[[[$driver getInst] findITerm A] getNet] eq $source}]
}

# A released net takes a new load only below the fanout limit.
proc with_room {net} {
    global max_fanout
    if {[net_sinks $net] >= $max_fanout} {
        fail "released net [$net getName] has [net_sinks $net] loads and no room for another"
    }
    return $net
}

# gate in front of a data pin
# The gate cuts the old data net at one end, and the router joins the gate to the kept
# wiring nearest to it. Wiring above Metal4 must stay and must still serve a pin, so the
# cut goes at the register's end where the kept wiring then leads from the driver through
# every upper wire to the join, and at the driver's end otherwise. Gives the gate's input
# and output nets.
set released_def [read_text $results/final.def]
set eco_top_level [[[tech] findLayer Metal4] getRoutingLevel]

proc iterm_shapes {iterm} {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $shapes
}

# As the router does, the wiring on the lost pin goes, and the gate joins the kept lower
# wiring nearest to it that touches none of the net's pins.
proc upper_wiring_serves {net lost gate} {
    global released_def eco_top_level
    set place [centre_of $gate]
    set own [pin_shapes $net]
    set join ""
    set upper {}
    set statements {}
    foreach statement [route_statements [dict get [net_entries $released_def [list [$net getName]]] [$net getName]]] {
        set shapes [statement_shapes $net $statement]
        if {[any_touch $shapes $lost]} {
            continue
        }
        lappend statements $statement
        if {[statement_level $statement] > $eco_top_level} {
            lappend upper $statement
            continue
        }
        if {[is_patch $statement] || [any_touch $shapes $own]} {
            continue
        }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set d [expr {max(0, $x1 - [lindex $place 0], [lindex $place 0] - $x2) + max(0, $y1 - [lindex $place 1], [lindex $place 1] - $y2)}]
            if {$join eq "" || $d < $best} {
                set best $d
                set join $statement
            }
        }
    }
    if {[llength $upper] == 0} {
        return 1
    }
    set serving [serving_statements $net $statements [list $join]]
    foreach statement $upper {
        if {$statement ni $serving} {
            return 0
        }
    }
    return 1
}

# whether the wiring above Metal4 stays in use once the pin leaves the net
proc cut_keeps_upper {net iterm gate} {
    set lost [iterm_shapes $iterm]
    $iterm disconnect
    set serves [upper_wiring_serves $net $lost $gate]
    $iterm connect $net
    return $serves
}

proc split_data_net {register name gate} {
    set data [$register findITerm D]
    set net [$data getNet]
    set driver [net_driver $net]
    if {[cut_keeps_upper $net $data $gate]} {
        set result [new_net ${name}_result]
        move_pin $register D $result
        return [list $net $result]
    }
    if {[cut_keeps_upper $net $driver $gate]} {
        set source [new_net ${name}_source]
        move_pin [$driver getInst] [[$driver getMTerm] getName] $source
        return [list $source $net]
    }
    fail "net [$net getName] keeps wiring above Metal4 that no cut leaves in use"
}

# released nets
# The write enable of CTRL and the decode of address 0x01 are the two inputs of the
# update_en register's select, found through its next-state gate; the write is the one
# that carries access_write. The answer's hold is taken ahead of its last buffer, whose
# net is at the fanout limit.
set max_fanout 8
set update_en [instance {u_control.u_regs.update_en$_DFFE_PN1P_}]
set arm_pending [instance {u_control.u_regs.arm_pending$_DFF_PN0_}]
set answer [instance {u_control.u_regs.answer_rdata\[2\]$_DFFE_PP_}]
set access_write [pin_net [instance {u_control.u_ring.access_write$_DFFE_PP_}] Q]
set write_data [pin_net [instance {u_control.u_ring.access_wdata\[2\]$_DFFE_PP_}] Q]

set select_inverter [driver_cell [pin_net [driver_cell [pin_net $update_en D]] B2]]
set select_gate [driver_cell [pin_net $select_inverter A]]
set ctrl_write [pin_net $select_inverter Y]
set arm_select [driver_cell [pin_net [driver_cell [pin_net $arm_pending D]] B]]
if {[[$select_inverter getMaster] getName] ne "sg13g2_inv_1" || [pin_net $arm_select B] ne $ctrl_write} {
    fail "the CTRL write enable is not where the released netlist had it"
}
set ctrl_decode ""
foreach pin {A B} {
    set net [pin_net $select_gate $pin]
    set carries_write 0
    foreach iterm [[driver_cell $net] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [is_copy_of [$iterm getNet] $access_write]} {
            set carries_write 1
        }
    }
    if {!$carries_write} {
        set ctrl_decode $net
    }
}
if {$ctrl_decode eq ""} {
    fail "no decode of address 0x01 beside the CTRL write"
}

set answer_gate [driver_cell [pin_net [driver_cell [pin_net $answer D]] A]]
if {[pin_net $answer_gate A1] ne [pin_net $answer Q]} {
    fail "the answer register's hold is not where the released netlist had it"
}
set hold [pin_net $answer_gate A2]
if {[net_sinks $hold] >= $max_fanout} {
    set hold [pin_net [driver_cell $hold] A]
}

# The datapath reset is the one on the update engine's registers, and the ring reset
# is the synchronized copy in clk_upd after its scan bypass.
set datapath_reset [pin_net $update_en RESET_B]
set ring_reset [pin_net [instance u_control.u_ring_upd_sync.u_bypass] X]

puts "eco spares: CTRL write [$ctrl_write getName], decode [$ctrl_decode getName], hold [$hold getName],\
    write data [$write_data getName], resets [$datapath_reset getName] and [$ring_reset getName]"

# OFFSET register
set offset_flop [spare regs0 flop_0 "OFFSET, CTRL bit 2"]
set offset [pin_net $offset_flop Q]
set offset_mux [spare regs0 mux2_0 "OFFSET write select"]
set offset_next [new_net offset_next]
move_pin $offset_mux S [with_room $ctrl_write]
move_pin $offset_mux A0 $offset
move_pin $offset_mux A1 [with_room $write_data]
move_pin $offset_mux X $offset_next
move_pin $offset_flop D $offset_next

# OFFSET clears only while both resets are asserted.
set reset_nor [spare regs0 nor2_0 "OFFSET reset, both resets asserted"]
set reset_inverter [spare regs0 inv_0 "OFFSET reset"]
set offset_clear [new_net offset_clear]
set offset_reset_n [new_net offset_reset_n]
move_pin $reset_nor A [with_room $datapath_reset]
move_pin $reset_nor B [with_room $ring_reset]
move_pin $reset_nor Y $offset_clear
move_pin $reset_inverter A $offset_clear
move_pin $reset_inverter Y $offset_reset_n
move_pin $offset_flop RESET_B $offset_reset_n

# read-back in the answer
# A read of CTRL sets answer bit 2 while OFFSET is 1. The term joins ahead of the
# register's own hold, so the hold and the zero answer to a write stay as released.
set decode_nand [spare regs0 nand2_0 "read-back, CTRL and OFFSET"]
set decode_inverter [spare regs0 inv_1 "read-back, CTRL and OFFSET"]
set read_nor [spare regs0 nor2_1 "read-back, access is a read"]
set answer_gate_new [spare regs0 a21oi_0 "read-back into answer bit 2"]
set answer_inverter [spare regs0 nand2_1 "read-back into answer bit 2, as an inverter"]
set ctrl_offset_n [new_net offset_read_n]
set ctrl_offset [new_net offset_read]
set read_access [new_net offset_read_access]
set answer_next_n [new_net answer_bit2_next_n]
lassign [split_data_net $answer answer_bit2 $answer_inverter] answer_next answer_bit2_next
move_pin $decode_nand A [with_room $ctrl_decode]
move_pin $decode_nand B $offset
move_pin $decode_nand Y $ctrl_offset_n
move_pin $decode_inverter A $ctrl_offset_n
move_pin $decode_inverter Y $ctrl_offset
move_pin $read_nor A [with_room $hold]
move_pin $read_nor B [with_room $access_write]
move_pin $read_nor Y $read_access
move_pin $answer_gate_new A1 $read_access
move_pin $answer_gate_new A2 $ctrl_offset
move_pin $answer_gate_new B1 $answer_next
move_pin $answer_gate_new Y $answer_next_n
move_pin $answer_inverter A $answer_next_n
move_pin $answer_inverter Y $answer_bit2_next

# east output registers
# Each bit-13 register takes an inverting gate on its data pin: the xor2 of a gather
# group, or its mux2 with an inverter. The eight registers go to the four groups' eight
# gates by the least wire from the old data net's driver through the gate to the pin,
# among the pairings whose cut leaves the net's wiring above Metal4 in use.
set east_registers {}
foreach word {out_i out_q} {
    foreach bit {13 27 41 55} {
        lappend east_registers [instance "u_gather.$word\\\[$bit\\\]\$_DFF_PN0_"]
    }
}
set gates {}
foreach group {gather0 gather1 gather2 gather3} {
    lappend gates [list $group xor2_0] [list $group mux2_0]
}
set usable [dict create]
foreach register $east_registers {
    set data [$register findITerm D]
    foreach gate $gates {
        set through [instance spare_[join $gate _]]
        dict set usable $register $gate [expr {[cut_keeps_upper [$data getNet] $data $through]
            || [cut_keeps_upper [$data getNet] [net_driver [$data getNet]] $through]}]
    }
}
set best_cost ""
set best_order {}
proc assign_gates {registers gates order cost} {
    global best_cost best_order usable
    if {$best_cost ne "" && $cost >= $best_cost} {
        return
    }
    if {[llength $registers] == 0} {
        set best_cost $cost
        set best_order $order
        return
    }
    set register [lindex $registers 0]
    set data [$register findITerm D]
    set from [iterm_place [net_driver [$data getNet]]]
    set to [iterm_place $data]
    for {set i 0} {$i < [llength $gates]} {incr i} {
        if {![dict get $usable $register [lindex $gates $i]]} {
            continue
        }
        lassign [lindex $gates $i] group function
        set through [centre_of [instance spare_${group}_$function]]
        assign_gates [lrange $registers 1 end] [lreplace $gates $i $i] [concat $order [list [lindex $gates $i]]] \
            [expr {$cost + [distance $from $through] + [distance $through $to]}]
    }
}
assign_gates $east_registers $gates {} 0
if {$best_cost eq ""} {
    fail "no assignment of the east registers to the gather groups' gates keeps the wiring above Metal4"
}

# OFFSET across the band
# The buffer of the register file's group drives the long net to the buffer of the
# gather group nearest the eight gates, which drives them.
set gate_x 0
set gate_y 0
foreach gate $best_order {
    lassign [centre_of [instance spare_[join $gate _]]] x y
    set gate_x [expr {$gate_x + $x / 8}]
    set gate_y [expr {$gate_y + $y / 8}]
}
set east_group ""
foreach group {gather0 gather1 gather2 gather3} {
    set d [distance [centre_of [instance spare_${group}_buf4_0]] [list $gate_x $gate_y]]
    if {$east_group eq "" || $d < $east_distance} {
        set east_group $group
        set east_distance $d
    }
}
set band_buffer [spare regs0 buf4_0 "OFFSET across the band"]
set east_buffer [spare $east_group buf4_0 "OFFSET to the east output gates"]
set offset_band [new_net offset_band]
set offset_east [new_net offset_east]
move_pin $band_buffer A $offset
move_pin $band_buffer X $offset_band
move_pin $east_buffer A $offset_band
move_pin $east_buffer X $offset_east

set placement_lines {}
foreach register $east_registers gate $best_order {
    lassign $gate group function
    set name [plain_name [register_base [$register getName]]]
    set data [$register findITerm D]
    set from [iterm_place [net_driver [$data getNet]]]
    lassign [split_data_net $register [string map {u_gather. {} [ {} ] {}} $name] \
        [instance spare_${group}_$function]] word flipped
    if {$function eq "xor2_0"} {
        set xor [spare $group xor2_0 "offset binary, $name"]
        move_pin $xor A $word
        move_pin $xor B $offset_east
        move_pin $xor X $flipped
    } else {
        set mux [spare $group mux2_0 "offset binary, $name"]
        set inverter [spare $group inv_0 "offset binary, $name"]
        set word_n [new_net [string map {u_gather. {} [ {} ] {}} $name]_inverted]
        move_pin $inverter A $word
        move_pin $inverter Y $word_n
        move_pin $mux A0 $word
        move_pin $mux A1 $word_n
        move_pin $mux S $offset_east
        move_pin $mux X $flipped
    }
    set through [centre_of [instance spare_${group}_$function]]
    lappend placement_lines [format "  %-16s %-8s %-5s %8.1f um from the old driver to the pin through the gate, new net %s" \
        $name $group [lindex [split $function _] 0] [microns [expr {[distance $from $through] + [distance $through \
        [iterm_place $data]]}]] [expr {[string match *_source [$word getName]] ? [$word getName] : [$flipped getName]}]]
}

# antenna diodes
# The long net's load sits in the east group, whose diode goes on the net beside it.
set diode [spare $east_group diode_0 "antenna diode on offset_band"]
move_pin $diode A $offset_band

# dont_touch again
# Every used spare and every tie net of the pool is held as released, so that no later
# repair resizes or rewires the change. The flop keeps its released state, free of
# dont_touch, since the tree builder had to reach its clock pin.
foreach item $used {
    [[block] findInst [lindex $item 0]] setDoNotTouch [lindex $item 4]
}
foreach net [[block] getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# checks of the change
set faults {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released_cells $name]} {
        lappend faults "cell $name added"
        continue
    }
    set box [$inst getBBox]
    if {[list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]] ne [dict get $released_cells $name]} {
        lappend faults "cell $name moved or resized"
    }
}
if {[llength [[block] getInsts]] != [dict size $released_cells]} {
    lappend faults "cell count [llength [[block] getInsts]] against [dict size $released_cells] released"
}
set chains_after [trace_chains]
if {$chains_after ne $chains_before} {
    lappend faults "scan chains changed"
}
set changed_nets {}
set released_after [net_signatures]
dict for {net pins} $released_after {
    if {![dict exists $released_nets $net]} {
        lappend changed_nets [list $net new $pins {}]
    } elseif {$pins ne [dict get $released_nets $net]} {
        set before [dict get $released_nets $net]
        set gained [lmap pin $pins {if {$pin in $before} continue; set pin}]
        set lost [lmap pin $before {if {$pin in $pins} continue; set pin}]
        lappend changed_nets [list $net changed $gained $lost]
    }
}
foreach line $changed_nets {
    set net [[block] findNet [lindex $line 0]]
    if {[net_sinks $net] > $max_fanout && ![string match spare_*_tie_* [$net getName]]} {
        lappend faults "net [$net getName] has [net_sinks $net] loads"
    }
    if {[net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0 && [net_sinks $net] > 0} {
        lappend faults "net [$net getName] has no driver"
    }
}

# database, netlist and layout
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $fill_cells $eco_dir/eco.v
set out [open $eco_dir/eco_nets.txt w]
foreach line $changed_nets {
    puts $out $line
}
close $out
set out [open $eco_dir/spare_registers.txt w]
foreach item $used {
    if {[[[[block] findInst [lindex $item 0]] getMaster] isSequential]} {
        puts $out [list [plain_name [lindex $item 0]] [lindex $item 1] [lindex $item 0]]
    }
}
close $out
set out [open $eco_dir/spares_used.tsv w]
puts $out "# instance\tcell\tgroup\tuse"
foreach item $used {
    puts $out [join [list [plain_name [lindex $item 0]] {*}[lrange $item 1 3]] \t]
}
close $out

# summary
set lines {}
lappend lines "eco spares: [llength $used] spares used, [llength $moves] pins moved, [llength $changed_nets] nets changed"
lappend lines "released nets: CTRL write [$ctrl_write getName], decode [$ctrl_decode getName], hold [$hold getName],\
    write data [$write_data getName], datapath reset [$datapath_reset getName], ring reset [$ring_reset getName]"
lappend lines "east gates, by least wire ([microns $best_cost] um in all), driven from $east_group:"
lappend lines {*}$placement_lines
lappend lines "spares used: instance, cell, group, use"
foreach item $used {
    lappend lines "  [plain_name [lindex $item 0]] [lindex $item 1] [lindex $item 2]: [lindex $item 3]"
}
lappend lines "pins moved: pin, from, to"
foreach move $moves {
    lappend lines "  [join $move {  }]"
}
lappend lines "cells added, removed, moved or resized: [expr {[llength $faults] ? [llength $faults] : 0}]"
lappend lines "scan chains: [dict size $chains_after], unchanged: [expr {$chains_after eq $chains_before}]"
set out [open $reports/eco_spares.rpt w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 2] \n]

if {[llength $faults] > 0} {
    fail "the change is not in metal alone: [join $faults {; }]"
}
