# The top after the transmit-mute ECO, made on the released routed layout. It keeps the
# released top's limits and entries, and adds what the ECO must leave as it was.
include = "signoff/prc_top.limits.toml"
design = "designs/prc_top_eco.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top_shift.sdc"]

[[macro]]
name = "prc_lane"
lef = "$build/prc_lane/views/prc_lane.lef"
gds = "$build/prc_lane/final.gds"
lib = { slow = "$build/prc_lane/views/prc_lane_slow.lib", typical = "$build/prc_lane/views/prc_lane_typ.lib", fast = "$build/prc_lane/views/prc_lane_fast.lib" }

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

[decks]
extra_rules = false

# what the ECO leaves as it was
# The netlist, the logic and the clock tree are left out, because the change adds gates
# and thirteen registers that join the clk_upd and clk_sym trees. base_layers is left
# out, because new cells take the place of fill. The clock trunks run on TopMetal1 and
# the frozen layers hold them. Below Metal5 only the changed nets get new wire, and
# nets_rerouted counts them. TopMetal2 carries only the supply grid. The cut layers above
# Metal4 are named too, so that no new via reaches a frozen layer.
[frozen]
start = "$build/prc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_21666_", "_21667_", "_21668_", "_21669_", "_21670_", "_21674_", "_21675_", "_21676_", "_21677_",
  "_22054_", "_22055_", "max_length8205", "max_length8380", "_01860_", "_02825_", "net3061", "_10965_", "net8162",
  "net8337"]
reason = "the thirteen cells are the old update engine's next-state gates and two repeaters, which the change leaves without a load, so they are swept from the layout; _01860_, _02825_ and net3061 lost their only loads beyond Metal4 to the swept _21674_, _21670_ and _22054_, so that wiring leads nowhere and goes; _10965_, net8162 and net8337 were driven by the swept _21675_, max_length8205 and max_length8380 and go with them"

# figures of the change
# Estimated before the first sign-off run on a patched layout, from the patch step's
# report on the layout of release 1.0: 269 new logic cells, 14 swept cells and 460 nets
# with new pins, with up to fifteen in a hundred more for held nets that the route might
# free. Fill is not counted.
[[goal]]
figure = "cells_added"
min = 250
max = 300

[[goal]]
figure = "cells_removed"
min = 10
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 440
max = 540
