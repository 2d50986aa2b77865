# partition, clock tree to final layout
LANE_BACKEND := flow/backend.tcl
SDC_SHIFT_prc_lane ?= constraints/prc_lane_shift.sdc

$(LANE_DIR)/cts.sum: $(LANE_DIR)/place.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(SDC_SHIFT_prc_lane) $(LANE_SETTINGS) $(LANE_BACKEND) flow/cts.tcl)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.sum
	$(call layout,prc_lane,cts)

$(LANE_DIR)/route_global.sum: $(LANE_DIR)/cts.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(SDC_SHIFT_prc_lane) $(LANE_SETTINGS) $(LANE_BACKEND) flow/route_global.tcl)

$(LANE_DIR)/route_global.odb: $(LANE_DIR)/route_global.sum
	$(call layout,prc_lane,route_global)

$(LANE_DIR)/route.sum: $(LANE_DIR)/route_global.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(SDC_SHIFT_prc_lane) $(LANE_SETTINGS) $(LANE_BACKEND) flow/route.tcl)

$(LANE_DIR)/route.odb: $(LANE_DIR)/route.sum
	$(call layout,prc_lane,route)

$(LANE_DIR)/final.sum: $(LANE_DIR)/route.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(SDC_SHIFT_prc_lane) $(LANE_SETTINGS) $(LANE_BACKEND) flow/final.tcl)

$(LANE_DIR)/final.odb: $(LANE_DIR)/final.sum
	$(call layout,prc_lane,final)

$(LANE_DIR)/final.def $(LANE_DIR)/final.gds $(LANE_DIR)/final.v $(LANE_DIR)/final.spef: $(LANE_DIR)/final.odb

$(LANE_DIR)/final.png: $(LANE_DIR)/final.def flow/picture.tcl
	$(call picture,prc_lane,$(LANE_DIR)/final.def,$@)

.PHONY: cts-lane route-global-lane route-lane final-lane picture-lane-final views-lane-final

cts-lane: $(LANE_DIR)/cts.odb
route-global-lane: $(LANE_DIR)/route_global.odb
route-lane: $(LANE_DIR)/route.odb
final-lane: $(LANE_DIR)/final.gds
picture-lane-final: $(LANE_DIR)/final.png

# views of the routed lane
views-lane-final:
	$(MAKE) views-lane LANE_VIEW_STAGE=final

# parasitics at the extraction corners
# The kit's extraction rules hold one nominal model. Sign-off takes every capacitance,
# coupling included, 1.12 times nominal at the slow corner and 0.88 times at the fast one,
# with resistance nominal, and these copies of each level's final SPEF do the same.
RC_SCALE_max := 1.12
RC_SCALE_min := 0.88

# SPEF scaled by $(1) from $< into $@
define scale_spef
	awk -v scale=$(1) '/^\*D_NET/ {$$3 = sprintf("%.6g", $$3 * scale)} \
	  /^\*(CONN|RES|END)/ {cap = 0} cap && NF >= 3 {$$NF = sprintf("%.6g", $$NF * scale)} \
	  /^\*CAP/ {cap = 1} {print}' $< > $@.tmp
	mv $@.tmp $@
endef

$(BUILD)/%/final_max.spef: $(BUILD)/%/final.spef
	$(call scale_spef,$(RC_SCALE_max))

$(BUILD)/%/final_min.spef: $(BUILD)/%/final.spef
	$(call scale_spef,$(RC_SCALE_min))
