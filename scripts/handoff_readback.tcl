set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/ihp-sg13g2.tcl
set level $::env(FLOW_LEVEL)
source $flow_dir/$level.cfg.tcl
if {![info exists blocks]} {
    set blocks {}
}

set root $::env(HANDOFF_ROOT)
set views $root/$level
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set spef [dict get {slow max typ nom fast min} $corner]
set failed 0

proc fault {message} {
    global failed
    puts "FAIL $message"
    set failed 1
}

# A Tcl error anywhere counts as an unreadable view.
if {[catch {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty [dict get [sram_views $macro] $corner]
    }
    foreach block $blocks {
        read_liberty $root/$block/${block}_$corner.lib
    }
    read_liberty $views/${level}_$corner.lib
    read_verilog $views/$level.v
    link_design $level
    read_spef $views/${level}_$spef.spef
    read_sdc $views/${level}_$mode.sdc

    # model against netlist
    # The model's cell must offer one pin for every signal port of the netlist. Its bus
    # pins are left out, since their bits are listed too.
    set model [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $model] != 1} {
        fault "no cell $level in ${level}_$corner.lib"
    } else {
        set names [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_name $pin}]
        set buses [lsort -unique [lmap name $names {regsub {\[.*} $name {}}]]
        set model_pins [lsort [lmap name $names {
            if {$name in $buses && "$name\[0\]" in $names} continue
            set name
        }]]
        set ports [lsort [lmap port [get_ports *] {get_name $port}]]
        set missing [lmap port $ports {expr {$port in $model_pins ? [continue] : $port}}]
        set extra [lmap pin $model_pins {expr {$pin in $ports ? [continue] : $pin}}]
        if {[llength $missing] > 0 || [llength $extra] > 0} {
            fault "${level}_$corner.lib lacks the ports [lrange $missing 0 4] and adds the pins [lrange $extra 0 4]"
        } else {
            puts "INFO model ${level}_$corner has all [llength $ports] ports of the netlist"
        }
    }

    # parasitics
    # Drivers without any load, such as the unused read data of the capture macro's
    # write port, have no wire and so no parasitics. Every other driver must be annotated.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fault "no annotation count for ${level}_$spef.spef"
    } else {
        set loaded {}
        foreach line [split $annotation "\n"] {
            set driver [string trim $line]
            if {$driver eq "" || [string match "Found *" $driver]} continue
            set pin [get_pins -quiet $driver]
            # spare cells' outputs are open and have no net
            if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
            if {[llength $pin] != 1} {
                set pin [get_ports -quiet $driver]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads] > 0} {
                lappend loaded $driver
            }
        }
        puts "INFO ${level}_$spef.spef leaves $unannotated drivers unannotated, [llength $loaded] of them with loads"
        if {[llength $loaded] > 0} {
            fault "${level}_$spef.spef leaves loaded nets without parasitics, such as [lrange $loaded 0 4]"
        }
    }

    # timing
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "INFO %s %s %s worst setup slack %.3f ns, hold %.3f ns" \
        $level $mode $corner [expr {1e9 * $setup}] [expr {1e9 * $hold}]]
} message]} {
    fault "$level $mode $corner: $message"
}

if {!$failed} {
    puts "PASS $level $mode $corner read back"
}
exit $failed
