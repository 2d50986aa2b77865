include = "signoff/prc_lane.limits.toml"
design = "designs/prc_lane.json"
related_clocks = [["clk_dsp", "clk_sym", "clk_upd"]]

[files]
synth = "build/prc_lane/synth.v"
def = "build/prc_lane/final.def"
gds = "build/prc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_lane_func.sdc"]
vars = { PRC_GRADE = "170", PRC_PERIOD = "5.882" }

[[mode]]
name = "shift"
sdc = ["constraints/prc_lane_shift.sdc"]
vars = { PRC_GRADE = "170", PRC_PERIOD = "5.882" }

# The bench is the top's, whose engine memories need their model here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets, split from the top's paths

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["rot_phase*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tap_*", "cap_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's domain reset, retimed by two clk_sym stages in the lane"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the retiming bypass takes the reset straight from its pin, and the tester holds it high while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock domains"

[[allow]]
what = "unread_input"
names = ["rot_phase[0]", "rot_phase[1]"]
reason = "the rotator's sine table is indexed by the upper ten bits of the phase correction"

# power

# Workload power at the typical corner, a tenth under release 1.2's 34.6 mW.
[[goal]]
figure = "power_mw"
max = 31.1
