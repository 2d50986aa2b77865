# amazonite-prc top level (prc_top), 200 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 25000                  # twice the planned 12,500 of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, shared with the partitions

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0            # one clk_upd period bounds every crossing and asynchronous input

# clocks, functional mode: clk_dsp at 200 MHz, its divided clocks at 4 and 2 times its period

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = ["clk_upd"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_sym"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan shift mode: unchanged from the 170 MHz grade

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# any other clock takes the tightest of its mode

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port drivers and loads, both modes

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# port budgets, functional mode: the neighbours' paths are fixed in ns, so their budgets
# stay as at 170 MHz and the block's share of each period shrinks

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 10.6]

[[timing.port]]
name = ["ph_*"]
modes = ["func"]
input_ns = [0.0, 9.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 11.8]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["div_sync_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# port budgets, scan shift mode

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# throughput: clk_dsp cycles per output sample of one stream in the sustained workload

[[goal]]
figure = "bench_dsp_cycles_per_sample"
max = 4.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
