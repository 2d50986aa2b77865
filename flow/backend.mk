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
# The views are timed with the lane's own clock trees, so their constraints mark the tree
# as built and propagate the clocks. The driving cells are left out, as for the placed
# lane's views, because the top drives these pins with its own cells.
LANE_FINAL_VIEW_SDC := $(LANE_VIEWS)/prc_lane_final_views.sdc

$(LANE_FINAL_VIEW_SDC): $(SDC_prc_lane)
	@mkdir -p $(dir $@)
	echo 'set ::clock_tree_built 1' > $@
	grep -v '^set_driving_cell' $< >> $@
	echo 'set_propagated_clock [all_clocks]' >> $@

views-lane-final: LEVEL_DIR := $(LANE_DIR)
views-lane-final: $(LANE_DIR)/final.odb $(LANE_FINAL_VIEW_SDC)
	$(call timing_view,prc_lane,fast,final,$(LANE_FINAL_VIEW_SDC))
	$(call timing_view,prc_lane,typ,final,$(LANE_FINAL_VIEW_SDC))
	$(call timing_view,prc_lane,slow,final,$(LANE_FINAL_VIEW_SDC))
