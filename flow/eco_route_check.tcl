source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wiring.tcl

set reports $results/reports
file mkdir $reports

# new wiring into the patched database
# The patched database keeps what its DEF cannot carry, such as the supply connection
# rules, so the rerouted nets take their wiring from the spliced DEF into it. Written out
# again, it must give that DEF exactly.
read_views
read_db $::env(ECO_PATCHED)
set spliced [read_text $results/route.def]
set rerouted {}
foreach name [read_net_list $results/route_nets.txt] {
    if {[[block] findNet $name] ne "NULL"} {
        lappend rerouted $name
    }
}
dict for {name entry} [net_entries $spliced $rerouted] {
    encode_statements [[block] findNet $name] [route_statements $entry]
}
write_def $results/route_check.def
set written [read_text $results/route_check.def]
if {$written ne $spliced} {
    set line 0
    foreach a [split $written \n] b [split $spliced \n] {
        incr line
        if {$a ne $b} {
            break
        }
    }
    fail "the database written out differs from route.def from line $line: $a"
}
file delete $results/route_check.def

# the whole layout
check_placement
drt::check_drc -output_file $reports/eco_route_check.rpt -marker_name eco_route_check
set violations [[[block] findMarkerCategory eco_route_check] getMarkerCount]
set antenna_violations [check_antennas -report_file $reports/eco_route_antennas.rpt]
set wiring_faults [check_wiring]
puts "eco route check: $violations violations, $antenna_violations antenna violations, $wiring_faults wiring faults"

if {$violations > 0 || $antenna_violations > 0 || $wiring_faults > 0} {
    fail "the spliced layout has $violations routing violations, $antenna_violations antenna violations\
        and $wiring_faults wiring faults, see $reports"
}

save_stage route
