source flow/ihp-sg13g2.tcl
source flow/$::env(FLOW_LEVEL).cfg.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [dict get [sram_views $macro] lef]
}
foreach block $blocks {
    read_lef [dict get [block_views $block] lef]
}
read_db $::env(ECO_ODB)

# scan outputs come off, as the reference has none
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $fill_cells $::env(EQ_DIR)/in/net.v
