source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {PATH_FROM PATH_TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report_line "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(TIMING_CORNER)
set from_name $::env(PATH_FROM)
set to_name $::env(PATH_TO)
set through_names {}
if {[info exists ::env(PATH_THROUGH)]} {
    set through_names $::env(PATH_THROUGH)
}

if {[catch {read_top_design $corner $::env(FLOW_SDC)} message]} {
    report_line "FAIL design not read: $message"
    exit 1
}
report_line "setup path of $level, $results, [file tail $::env(FLOW_SDC)], $corner corner"

# ends of the path
# A start may name a port, a register or one of its output pins, an end a port or a
# data pin. Scan ports and scan data pins are refused, as in the functional path report.
proc scan_pin {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [expr {[string match {scan_in\[*} $name] || [string match {scan_out\[*} $name] || $name eq "scan_en"}]
    }
    return [expr {[get_property $pin lib_pin_name] eq "SCD"}]
}

if {[llength [get_ports -quiet $from_name]] == 1} {
    set from [get_ports $from_name]
    set from_options [list -from $from]
} elseif {[llength [get_cells -quiet $from_name]] == 1} {
    set from [get_pins -of_objects [get_cells $from_name] -filter "is_register_clock == 1"]
    set from_options [list -from [get_cells $from_name]]
} elseif {[llength [get_pins -quiet $from_name]] == 1} {
    set from [get_pins $from_name]
    set from_options [list -from [get_cells -of_objects $from] -through $from]
} else {
    report_line "FAIL no port, register or pin $from_name"
    exit 1
}
if {[llength [get_ports -quiet $to_name]] == 1} {
    set to [get_ports $to_name]
} elseif {[llength [get_pins -quiet $to_name]] == 1} {
    set to [get_pins $to_name]
} else {
    report_line "FAIL no port or pin $to_name"
    exit 1
}
foreach pin [concat $from $to] {
    if {[scan_pin $pin]} {
        report_line "FAIL [get_full_name $pin] is a scan port or scan data pin"
        exit 1
    }
}
set through_options {}
foreach name $through_names {
    if {[llength [get_pins -quiet $name]] != 1} {
        report_line "FAIL no pin $name"
        exit 1
    }
    lappend through_options -through [get_pins $name]
}

set options [concat $from_options $through_options [list -to $to]]
set paths [find_timing_paths -path_delay max {*}$options]
if {[llength $paths] == 0} {
    report_line [string trimright "FAIL no setup path from $from_name to $to_name through $through_names" " through"]
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set points [get_property $path points]
if {[get_full_name [get_property $path endpoint]] ne [get_full_name $to]} {
    report_line "FAIL the path found ends at [get_full_name [get_property $path endpoint]]"
    exit 1
}

# the timer's listing gives each pin's edge, slew, load and fanout
with_output_to_variable listing [list report_checks -path_delay max {*}$options \
    -format full -fields {input_pins slew cap fanout} -digits 3]
if {![regexp {([-0-9.]+)\s+slack} $listing -> listed] || abs($listed - $slack) > 0.001} {
    report_line "FAIL the listing is not the path found"
    exit 1
}
set drivers [dict create]
foreach {- fanout cap slew delay edge pin} [regexp -all -inline -line \
        {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ ([v^]) (\S+) \(\S+\)$} $listing] {
    dict set drivers $pin [list $fanout $cap $slew $delay]
}
set edges [dict create]
foreach {- edge pin} [regexp -all -inline -line {^\s+[-0-9. ]+ ([v^]) (\S+) \(\S+\)$} $listing] {
    dict set edges $pin $edge
}
set clock_delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $listing]
set pessimism 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $listing -> pessimism
set setup 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $listing -> setup

proc routed_length {net} {
    set wire [[[block] findNet $net] getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [microns [$wire getLength]]
}

proc cell_name {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

report_line [format "PATH %+.3f ns  from %s  to %s" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name $to]]
if {[llength $clock_delays] == 4} {
    report_line [format "INFO clock at launch %.3f ns, at capture %.3f ns, pessimism removed %.3f ns, setup %.3f ns" \
        [lindex $clock_delays 1] [lindex $clock_delays 3] $pessimism [expr {-$setup}]]
}

# stages, one line a cell
# A cell's line carries the wire delay into its input pin and the cell delay to its
# output, and the output's slew, load, fanout and routed net.
report_line [format "%-5s %-36s %-20s %-8s %4s %7s %7s %7s %7s %7s %6s %8s %7s %7s" \
    stage instance cell arc edge wire cell arrival slew load fanout net_um x_um y_um]
set wire_total 0.0
set cell_total 0.0
set stage 0
set input ""
set wire 0.0
set previous [get_property [lindex $points 0] arrival]
foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    set is_port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {$stage > 0 && ($is_port ? $direction eq "output" : $direction eq "input")} {
        set input $pin
        set wire $step
        set wire_total [expr {$wire_total + $wire}]
        continue
    }
    if {![dict exists $drivers $name]} {
        report_line "FAIL pin $name is not in the listing"
        exit 1
    }
    lassign [dict get $drivers $name] fanout cap slew delay
    if {$stage == 0} {
        set cell $delay
        set start_delay $delay
        set arc [expr {$is_port ? "in" : "CLK-[get_property $pin lib_pin_name]"}]
    } else {
        set cell $step
        set cell_total [expr {$cell_total + $cell}]
        set arc [get_property $input lib_pin_name]-[get_property $pin lib_pin_name]
    }
    set instance $name
    set x ""
    set y ""
    if {!$is_port} {
        set instance [get_full_name [get_cells -of_objects $pin]]
        lassign [[[block] findInst $instance] getLocation] x y
        set x [format %.1f [microns $x]]
        set y [format %.1f [microns $y]]
    }
    report_line [format "%-5d %-36s %-20s %-8s %4s %7.3f %7.3f %7.3f %7.3f %7.3f %6d %8.1f %7s %7s" \
        $stage $instance [cell_name $pin] $arc [dict get $edges $name] $wire $cell $arrival \
        $slew $cap $fanout [routed_length [get_full_name [get_nets -of_objects $pin]]] $x $y]
    set wire 0.0
    incr stage
}
report_line [format "TOTAL %d cells after the start, start %.3f ns, cells %.3f ns, wires %.3f ns, arrival %.3f ns" \
    [expr {$stage - 1}] $start_delay $cell_total $wire_total $previous]
exit 0
