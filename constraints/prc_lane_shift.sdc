set scan_period 50.0

# scan clock
# In shift mode the top drives all three clock pins from scan_clk.
create_clock -name scan_clk -period $scan_period [get_ports {clk_dsp clk_sym clk_upd}]
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30 * $scan_period) / 1000.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode
# test_mode high bypasses the reset retiming, so rst_n reaches every register directly.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# ports
# The top allows 20 ns outside its own pins, so the lane gives half of the scan cycle
# to the tester and the top's wiring together.
set lane_inputs [get_ports {rst_n scan_in[*] bc_data[*] bc_valid bc_frame bc_cap bc_first rot_phase[*] tap_we tap_addr[*] tap_data[*] tap_swap cap_re cap_addr[*] cap_clear}]
set_input_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $lane_inputs
set_input_delay {*}$scan_clock -min 0.0 $lane_inputs
set_output_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]
