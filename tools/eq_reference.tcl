source flow/ihp-sg13g2.tcl
source flow/$::env(FLOW_LEVEL).cfg.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get [sram_views $macro] slow]
}
read_rtl -top $design -include rtl -include rtl/common {*}$rtl_defines {*}$rtl_files
remove_ports scan_out
write_reference -findings $::env(EQ_DIR)/in/findings.txt $::env(EQ_DIR)/in/ref.v
