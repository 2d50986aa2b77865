# amazonite-prc partition (prc_lane), 200 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0             # no bound on the lane may exceed one clk_dsp period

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
