source [file join [file dirname [info script]] common.tcl]

# one corner a session
# With several corners loaded, every view takes the slow clock-to-output, which hides
# hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
set views $results/views
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get [sram_views $macro] $corner]
}
read_db $results/$source_stage.odb

# The views are timed without the ports' driving cells, since the top drives these pins
# with its own cells and would otherwise count the driver twice.
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
