source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

open_routing_stage route
add_test_modes

set reports $results/reports
file mkdir $reports

# fill
# The fill goes into the gaps that the change left, so the router's checker runs once
# more on the filled layout.
filler_placement $fill_cells
global_connect
check_placement
check_supplies
drt::check_drc -output_file $reports/eco_final_drc.rpt -marker_name eco_final_check
set violations [[[block] findMarkerCategory eco_final_check] getMarkerCount]
if {$violations > 0} {
    fail "$violations routing violations after fill, see $reports/eco_final_drc.rpt"
}

# nets that share a port's name
foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename [string map {[ _ ] {}} [$bterm getName]]_net
    }
}

# database, netlist and layout
# Everything is written before extraction, which drops the router's patches.
save_stage final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
set layouts [list $cell_gds]
foreach macro $macros {
    lappend layouts [dict get [sram_views $macro] gds]
}
foreach block $blocks {
    lappend layouts [dict get [block_views $block] gds]
}
write_gds -tech $layout_tech -cells $layouts -allow_empty $gds_allow_empty $results/final.gds

# parasitics and timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
check_routing_constraints $reports/final_constraints.rpt
