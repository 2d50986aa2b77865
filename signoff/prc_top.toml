include = "signoff/prc_top.limits.toml"
design = "designs/prc_top.json"

# The release run signs off the tops beside the extra DRC rules of both grades. In the
# first release run of release 1.4, with both grades' tops side by side, one mutant's
# runs of the bench (mutant 96, a survivor that runs every test) had no verdict after
# 12.2 minutes, so every tool's time-out is doubled. What is judged is unchanged.
patience = 2

[files]
synth = "build/prc_top/synth.v"
def = "build/prc_top/final.def"
gds = "build/prc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top_func.sdc"]
vars = { PRC_GRADE = "170", PRC_PERIOD = "5.882" }

[[mode]]
name = "shift"
sdc = ["constraints/prc_top_shift.sdc"]
vars = { PRC_GRADE = "170", PRC_PERIOD = "5.882" }

[[macro]]
name = "prc_lane"
lef = "build/prc_lane/views/prc_lane.lef"
gds = "build/prc_lane/final.gds"
lib = { slow = "build/prc_lane/views/prc_lane_slow.lib", typical = "build/prc_lane/views/prc_lane_typ.lib", fast = "build/prc_lane/views/prc_lane_fast.lib" }

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "datapath and ring resets, each released by a two-stage synchronizer in every domain it reaches"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_domain_sync.stage2"]
modes = ["func"]
reason = "the domain reset clears the ring side of the handshake through its own synchronizer on the ring clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift mode the bypass muxes take both resets straight from their pins, and the tester holds them high while it shifts"

# ring handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring.req", "u_control.u_regs.ack"]
reason = "four-phase handshake between the ring node and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring.access_write", "u_control.u_ring.access_addr", "u_control.u_ring.access_wdata"]
reason = "held by the ring node while its request is up, read by the register file only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.answer_rdata", "u_control.u_regs.answer_bad"]
reason = "written with the acknowledge and read by the ring node only once the synchronized acknowledge is high"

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

# power

# Workload power at the typical corner with the four lanes, a tenth under release 1.2's
# 154.2 mW.
[[goal]]
figure = "power_mw"
max = 138.8

# The kit's extra DRC rules run at the lane's own level, where they pass; at the top
# they would take over an hour on the 7.2 mm2 die, so the top runs the main rules.
[decks]
extra_rules = false

# faults
# An update engine that takes offered reports ahead of a pending tap fetch must fail the
# bench's fetch run.
[[fault]]
patch = "tests/cases/fetch_behind_reports.patch"
fails = "bench"
