# routing and final files of the ECO on the routed top
# The route reads the patched database, its DEF and the list of changed nets that the
# patch step writes, and holds every other net as it is. ECO_PATCHED, ECO_PATCHED_DEF and
# ECO_NETS name another hand-over.
ECO_DIR := $(BUILD)/eco
ECO_PATCHED ?= $(ECO_DIR)/eco.odb
ECO_PATCHED_DEF ?= $(ECO_DIR)/eco.def
ECO_NETS ?= $(ECO_DIR)/eco_nets.txt
ECO_ROUTE_INPUTS = $(TOP_BLOCK_VIEWS) flow/common.tcl flow/ihp-sg13g2.tcl flow/prc_top.cfg.tcl tools/tools.mk \
	flow/eco_wiring.tcl flow/eco_route.tcl flow/eco_route_check.tcl

$(ECO_DIR)/route.odb $(ECO_DIR)/final.odb: LEVEL_DIR := $(ECO_DIR)
$(ECO_DIR)/route.odb: export ECO_PATCHED := $(ECO_PATCHED)
$(ECO_DIR)/route.odb: export ECO_PATCHED_DEF := $(ECO_PATCHED_DEF)
$(ECO_DIR)/route.odb: export ECO_NETS := $(ECO_NETS)

$(ECO_DIR)/route.sum: $(ECO_PATCHED) $(ECO_PATCHED_DEF) $(ECO_NETS) FORCE
	$(call content_sum,$(ECO_PATCHED) $(ECO_PATCHED_DEF) $(ECO_NETS) $(ECO_ROUTE_INPUTS))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sum
	$(call layout,prc_top,eco_route)
	$(call layout,prc_top,eco_route_check)

$(ECO_DIR)/route.def $(ECO_DIR)/route_nets.txt: $(ECO_DIR)/route.odb

$(ECO_DIR)/final.sum: $(ECO_DIR)/route.odb $(LANE_DIR)/final.gds FORCE
	$(call content_sum,$< $(LANE_DIR)/final.gds $(TOP_BACKEND_INPUTS) flow/eco_final.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum
	$(call layout,prc_top,eco_final)

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

.PHONY: eco-route eco-final signoff-eco

eco-route: $(ECO_DIR)/route.odb
eco-final: $(ECO_DIR)/final.gds

# The ECO's own sign-off configuration, with a [frozen] table and its goals, is named by
# ECO_CONFIG.
ECO_CONFIG ?= signoff/prc_top_eco.toml

signoff-eco: eco-final
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(basename $(notdir $(ECO_CONFIG)))
