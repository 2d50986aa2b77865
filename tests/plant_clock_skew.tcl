source [file join [file dirname [info script]] .. flow common.tcl]

# copy of the final top with delay cells in front of one lane clock pin
set copy $::env(FAULT_DIR)
set pin $::env(FAULT_PIN)
read_views
read_db $results/final.odb

foreach step {1 2 3} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -buffer_name planted_skew -net_name planted_skew
}
puts "planted three delay cells in front of $pin"

# Extraction refuses the planted cells, which have no wires, so the copy keeps the
# original parasitics and the new nets are timed without wire.
write_verilog -remove_cells $fill_cells $copy/final.v
foreach spef {final.spef final_max.spef final_min.spef} {
    file copy -force $results/$spef $copy/$spef
}
