# The 200 MHz grade of the partition: the RTL with PRC_GRADE_200 set, built in build/g200.
include = "signoff/prc_lane_200.limits.toml"
design = "designs/prc_lane_200.json"
related_clocks = [["clk_dsp", "clk_sym", "clk_upd"]]

[files]
synth = "build/g200/prc_lane/synth.v"
def = "build/g200/prc_lane/final.def"
gds = "build/g200/prc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_lane_func.sdc"]
vars = { PRC_GRADE = "200", PRC_PERIOD = "5.0" }

[[mode]]
name = "shift"
sdc = ["constraints/prc_lane_shift.sdc"]
vars = { PRC_GRADE = "200", PRC_PERIOD = "5.0" }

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

# Workload power at the typical corner with the bench at 200 MHz: 5% more energy per
# output sample than release 1.3's 28.6 mW at 170 MHz, 28.6 x 1.05 x 200 / 170.
[[goal]]
figure = "power_mw"
max = 35.3

# The grade's outline: its own routed cells of the first run at 5.0 ns (371,491 um2) and the
# macro at 52% and 1.6:1, a core of 791.04 by 1266.30 um and a die of 801.60 by 1281.42 um.
[[goal]]
figure = "die_area_um2"
max = 1028000
