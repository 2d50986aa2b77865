set scan_period 50.0
# The speed grade gives the functional period (5.882 ns at 170 MHz, 5.0 ns at 200 MHz),
# from which the reset bound comes.
set period [expr {[info exists ::env(PRC_PERIOD)] ? $::env(PRC_PERIOD) : 5.882}]
set port_budget 20.0

# shift mode
# test_mode high selects scan_clk at the root and the balanced root at every bypass
# mux, and takes both resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30 * $scan_period) / 1000.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# ports
# The tester drives every data pin on scan_clk. clk_dsp and clk_ring are left out,
# since the muxes deselect them.
set inputs [get_ports {scan_in[*] in_i[*] in_q[*] in_valid in_frame ph_word[*] rpt_data[*] rpt_valid ring_in[*]}]
set_input_delay {*}$scan_clock -max $port_budget $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set_output_delay {*}$scan_clock -max $port_budget [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]

# resets
# The tester holds both resets high while it shifts, and in test mode they reach the
# reset pins straight through the bypass muxes, the root group's included, which is
# clocked 2.2 ns ahead of the rest. They are bounded as in the functional mode, to the
# longest bound the specification allows (one clk_upd period), with no hold check.
set reset_bound [expr {2 * $period}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
# Inside each lane, rst_n reaches every register through the lane's own bypass mux, up
# to 4.22 ns after the lane's pin at the slow corner, plus 0.29 ns of recovery time (the
# project's flat timing of the routed lanes). The lanes' timing views are written in the
# functional mode, where rst_n reaches only the lane's synchronizer, so they leave that
# delay out. The lane's share is 78.2% of a clk_dsp period, rounded to 0.1 ns (4.6 ns at
# 170 MHz, 3.9 ns at 200 MHz), and the top's share up to the lane pins is the bound less
# that. In flat timing the lane pins are hierarchical and this line selects nothing; the
# whole bound above then applies to the lanes' registers themselves.
set lane_reset_share [expr {round(7.82 * $period) / 10.0}]
set_max_delay [expr {$reset_bound - $lane_reset_share}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_pins -quiet {u_lane*/rst_n}]
