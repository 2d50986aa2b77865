# The ECO'd top's GDS under the kit's main and extra DRC rules. Its whole sign-off run
# leaves the extra rules out at this size, so they run once on their own with --only drc.
include = "signoff/prc_top.limits.toml"
name = "prc_top_eco"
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
vars = { PRC_GRADE = "170", PRC_PERIOD = "5.882" }

[[macro]]
name = "prc_lane"
lef = "$build/prc_lane/views/prc_lane.lef"
gds = "$build/prc_lane/final.gds"
lib = { slow = "$build/prc_lane/views/prc_lane_slow.lib", typical = "$build/prc_lane/views/prc_lane_typ.lib", fast = "$build/prc_lane/views/prc_lane_fast.lib" }

[decks]
extra_rules = true
