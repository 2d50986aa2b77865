# The speed grade gives the period: 5.882 ns at 170 MHz, 5.0 ns at 200 MHz.
set period [expr {[info exists ::env(PRC_PERIOD)] ? $::env(PRC_PERIOD) : 5.882}]
set sym_period [expr {4 * $period}]
set upd_period [expr {2 * $period}]

# clocks
# The top's divider drives the three clock pins, which rise together on every common edge.
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
create_clock -name clk_upd -period $upd_period [get_ports clk_upd]

# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30 * $period) / 1000.0}] [get_clocks clk_dsp]
set_clock_uncertainty -setup [expr {ceil(30 * $sym_period) / 1000.0}] [get_clocks clk_sym]
set_clock_uncertainty -setup [expr {ceil(30 * $upd_period) / 1000.0}] [get_clocks clk_upd]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode
# test_mode low puts the reset retiming in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds the scan muxes and the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Leave this line out when writing the lane's timing views, or every arc of the model
# will include the driver's delay.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_dsp clk_sym clk_upd}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_clock [at_mean_arrival clk_dsp]
set sym_clock [at_mean_arrival clk_sym]
set upd_clock [at_mean_arrival clk_upd]

# broadcast
# The broadcast register sits up to 2 mm away at the band centre and drives all four
# lanes, so the top takes 70% of the cycle and the lane input register the rest.
set broadcast [get_ports {bc_data[*] bc_valid bc_frame bc_cap bc_first}]
set_input_delay {*}$dsp_clock -max [expr {0.7 * $period}] $broadcast
set_input_delay {*}$dsp_clock -min 0.0 $broadcast

# phase correction
# The correction registers lie at the west end of the band, up to 3 mm from a lane,
# so the top takes half of the clk_sym cycle.
set correction [get_ports {rot_phase[*]}]
set_input_delay {*}$sym_clock -max [expr {0.5 * $sym_period}] $correction
set_input_delay {*}$sym_clock -min 0.0 $correction

# taps and output capture
# The engine's registers and the lane's capture read register each take half of the
# clk_upd cycle, which leaves the lane time to cross its own height to the macro.
set engine_inputs [get_ports {tap_we tap_addr[*] tap_data[*] tap_swap cap_re cap_addr[*] cap_clear}]
set_input_delay {*}$upd_clock -max [expr {0.5 * $upd_period}] $engine_inputs
set_input_delay {*}$upd_clock -min 0.0 $engine_inputs
set engine_outputs [get_ports {tap_swap_done cap_rdata[*] cap_closed}]
set_output_delay {*}$upd_clock -max [expr {0.5 * $upd_period}] $engine_outputs
set_output_delay {*}$upd_clock -min 0.0 $engine_outputs

# rotated output
# The gather registers sit at the east end of the band, up to 3 mm away, so the top
# takes half of the clk_sym cycle.
set lane_outputs [get_ports {out_i[*] out_q[*] out_valid out_frame}]
set_output_delay {*}$sym_clock -max [expr {0.5 * $sym_period}] $lane_outputs
set_output_delay {*}$sym_clock -min 0.0 $lane_outputs

# scan ports
# The lanes' chains run straight to the top's scan pins at the south centre, up to 2 mm
# from a lane, whose own port budget is half the cycle. At 170 MHz the top's wire and port
# take 70% of the cycle, as for the broadcast, and the lane's register and buffers the
# rest. The top's wire does not speed up with the clock, so at 200 MHz the lane keeps
# 1.1 ns, what its chains' last flops need from the mean clock arrival (0.15 ns of tree
# after the mean, 0.38 ns to the output, 0.35 ns of buffers and 0.15 ns of uncertainty),
# and the top the rest, 3.9 ns; at 70% the top's scan outputs missed by 0.01 ns in the
# flow and the lane's first routed layout had 0.22 ns to spare.
if {[info exists ::env(PRC_GRADE)] && $::env(PRC_GRADE) == 200} {
    set scan_top_share [expr {$period - 1.1}]
} else {
    set scan_top_share [expr {0.7 * $period}]
}
set_input_delay {*}$dsp_clock -max $scan_top_share [get_ports {scan_in[*]}]
set_input_delay {*}$dsp_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_clock -max $scan_top_share [get_ports {scan_out[*]}]
set_output_delay {*}$dsp_clock -min 0.0 [get_ports {scan_out[*]}]

# reset
# The domain reset reaches only the lane's reset synchronizer, so its assertion is
# bounded to one clk_dsp cycle and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
