# The speed grade gives the period: 5.882 ns at 170 MHz, 5.0 ns at 200 MHz.
set period [expr {[info exists ::env(PRC_PERIOD)] ? $::env(PRC_PERIOD) : 5.882}]
set sym_period [expr {4 * $period}]
set upd_period [expr {2 * $period}]
set ring_period 40.0

# functional mode
# test_mode low passes clk_dsp through the root mux and the dividers through the
# bypass muxes, and puts the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds the scan muxes and the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]

# clk_dsp
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30 * $period) / 1000.0}] [get_clocks clk_dsp]

# clk_sym and clk_upd
# Both are defined at the bypass mux outputs, one gate after the divider registers,
# because the tree builder refuses a generated clock on a register pin.
create_generated_clock -name clk_sym -source [get_ports clk_dsp] -divide_by 4 [get_pins u_clock_reset.u_sym_mux.u_cell/X]
# Same as clk_sym, with the toggle register as the divider.
create_generated_clock -name clk_upd -source [get_ports clk_dsp] -divide_by 2 [get_pins u_clock_reset.u_upd_mux.u_cell/X]
set_clock_uncertainty -setup [expr {ceil(30 * $sym_period) / 1000.0}] [get_clocks clk_sym]
set_clock_uncertainty -setup [expr {ceil(30 * $upd_period) / 1000.0}] [get_clocks clk_upd]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {ceil(30 * $ring_period) / 1000.0}] [get_clocks clk_ring]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_clock [at_mean_arrival clk_dsp]
set sym_clock [at_mean_arrival clk_sym]
set upd_clock [at_mean_arrival clk_upd]
set ring_clock [at_mean_arrival clk_ring]

# west edge
set samples [get_ports {in_i[*] in_q[*] in_valid in_frame}]
set_input_delay {*}$sym_clock -max 10.6 $samples
set_input_delay {*}$sym_clock -min 0.0 $samples
set_input_delay {*}$sym_clock -max 9.4 [get_ports {ph_word[*]}]
set_input_delay {*}$sym_clock -min 0.0 [get_ports {ph_word[*]}]

# east edge
set outputs [get_ports {out_i[*] out_q[*] out_valid out_frame}]
set_output_delay {*}$sym_clock -max 11.8 $outputs
set_output_delay {*}$sym_clock -min 0.0 $outputs

# north edge, reports
set_input_delay {*}$upd_clock -max 5.9 [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$upd_clock -min 0.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$upd_clock -max 5.9 [get_ports rpt_ready]
set_output_delay {*}$upd_clock -min 0.0 [get_ports rpt_ready]

# north edge, ring
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out[*]}]

# divider phase to the neighbours
set phase_outputs [get_ports {div_sync_w div_sync_e div_sync_n}]
set_output_delay {*}$dsp_clock -max [expr {0.5 * $period}] $phase_outputs
set_output_delay {*}$dsp_clock -min 0.0 $phase_outputs

# scan ports
# The last chain belongs to the ring node and runs on clk_ring, the others on the
# synchronous clocks.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set datapath_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend datapath_chains $chain
}
set datapath_scan_in [get_ports [lmap chain $datapath_chains {format {scan_in[%d]} $chain}]]
set datapath_scan_out [get_ports [lmap chain $datapath_chains {format {scan_out[%d]} $chain}]]
set ring_scan_in [get_ports [format {scan_in[%d]} $ring_chain]]
set ring_scan_out [get_ports [format {scan_out[%d]} $ring_chain]]
set_input_delay {*}$dsp_clock -max [expr {0.5 * $period}] $datapath_scan_in
set_input_delay {*}$dsp_clock -min 0.0 $datapath_scan_in
set_output_delay {*}$dsp_clock -max [expr {0.5 * $period}] $datapath_scan_out
set_output_delay {*}$dsp_clock -min 0.0 $datapath_scan_out
set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_clock -min 0.0 $ring_scan_in
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_clock -min 0.0 $ring_scan_out

# resets
# Both reset pins reach only two-stage synchronizers, which time the release, so the
# assertion is bounded to one clk_dsp cycle and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# ring crossings
# clk_ring is asynchronous to the divided clocks. The request and acknowledge pass
# two-stage synchronizers, and the fields beside them are held until the far side has
# seen the request, so every path between the two is bounded to one clk_upd cycle.
set_max_delay $upd_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_upd]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_upd]
# The acknowledge and the read answer return under the same rule.
set_max_delay $upd_period -ignore_clock_latency -from [get_clocks clk_upd] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_upd] -to [get_clocks clk_ring]
# The domain reset clears the ring side of the handshake only through the reset pins
# of a clk_ring synchronizer, so it gets the same bound as the reset pins. These two
# paths are the only ones from clk_sym to clk_ring.
set domain_reset [get_cells {u_clock_reset.u_domain_sync.stage2*}]
set ring_reset_pins [get_pins {u_control.u_datapath_ring_sync.stage*/RESET_B}]
set_max_delay $period -ignore_clock_latency -from $domain_reset -to $ring_reset_pins
set_false_path -hold -from $domain_reset -to $ring_reset_pins
