source [file join [file dirname [info script]] ihp-sg13g2.tcl]
source [file join [file dirname [info script]] $::env(FLOW_LEVEL).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
if {[info exists blocks]} {
    foreach block $blocks {
        read_lef [dict get [block_views $block] lef]
    }
}
read_def $::env(PICTURE_DEF)

save_image -width 1400 $::env(PICTURE_PNG)
