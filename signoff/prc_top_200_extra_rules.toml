# The top's GDS under the kit's main and extra DRC rules. The whole sign-off run leaves
# the extra rules out at this size, so they run once on their own with --only drc. This is
# the 200 MHz grade's copy.
include = "signoff/prc_top_200.limits.toml"
name = "prc_top_200"
design = "designs/prc_top_200.json"

[files]
synth = "build/g200/prc_top/synth.v"
def = "build/g200/prc_top/final.def"
gds = "build/g200/prc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top_func.sdc"]
vars = { PRC_GRADE = "200", PRC_PERIOD = "5.0" }

[[macro]]
name = "prc_lane"
lef = "build/g200/prc_lane/views/prc_lane.lef"
gds = "build/g200/prc_lane/final.gds"
lib = { slow = "build/g200/prc_lane/views/prc_lane_slow.lib", typical = "build/g200/prc_lane/views/prc_lane_typ.lib", fast = "build/g200/prc_lane/views/prc_lane_fast.lib" }

[decks]
extra_rules = true
