# amazonite-prc partition (prc_lane): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.882           # no bound on the lane may exceed one clk_dsp period

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.177]

[[timing.clock]]
name = ["clk_upd"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = ["clk_sym"]
modes = ["func"]
period_ns = 23.528
uncertainty_ns = [0.05, 0.706]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# any other clock takes the tightest of its mode

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.177]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# outline at RTL freeze: cells and the capture macro at 52% utilization, 1.6:1

[[goal]]
figure = "die_area_um2"
max = 1010000

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
