source [file join [file dirname [info script]] common.tcl]

# one corner a session
# With several corners loaded, every timing model takes the slow corner's clock-to-output,
# which hides hold misses at the level above. The lane is read as its own hand-off model of
# the same corner, so the top's model carries the lane's extracted timing.
set corner $::env(HANDOFF_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach block $blocks {
    read_lef [dict get [block_views $block] lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get [sram_views $macro] $corner]
}
foreach block $blocks {
    read_liberty [file join $::env(HANDOFF_ROOT) $block ${block}_$corner.lib]
}
read_db $results/final.odb
read_spef $::env(HANDOFF_SPEF)

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# constraints of one mode, with the port budgets resolved
# The budgets count from the clock arrival of the routed trees, so the tree is marked as
# built before the constraints are read. They are written in the slow session, which
# takes each budget's reference register at the slow corner's mean arrival.
if {[info exists ::env(HANDOFF_MODE)]} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $handoff/${design}_$::env(HANDOFF_MODE).sdc
    exit 0
}

# timing model
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# abstract and supply netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${design}_pg.v
}
