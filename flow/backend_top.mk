# top level, clock tree to final layout
# The top is built against the routed lane's views, which carry the lane's own clock
# insertion, and its layout takes in the routed lane's GDS.
TOP_BACKEND := flow/backend.tcl
SDC_SHIFT_prc_top ?= constraints/prc_top_shift.sdc
TOP_CORNER_VIEWS := $(TOP_BLOCK_VIEWS) $(LANE_VIEWS)/prc_lane_fast.lib
TOP_BACKEND_INPUTS = $(TOP_CORNER_VIEWS) $(SDC_prc_top) $(SDC_SHIFT_prc_top) $(TOP_SETTINGS) $(TOP_BACKEND)

$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.odb FORCE
	$(call content_sum,$< $(TOP_BACKEND_INPUTS) flow/cts_top.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	$(call layout,prc_top,cts_top)

$(TOP_DIR)/route_global.sum: $(TOP_DIR)/cts.odb FORCE
	$(call content_sum,$< $(TOP_BACKEND_INPUTS) flow/route_global.tcl flow/diodes_top.tcl)

$(TOP_DIR)/route_global.odb: $(TOP_DIR)/route_global.sum
	$(call layout,prc_top,route_global)

$(TOP_DIR)/route.sum: $(TOP_DIR)/route_global.odb FORCE
	$(call content_sum,$< $(TOP_BACKEND_INPUTS) flow/route.tcl)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	$(call layout,prc_top,route)

$(TOP_DIR)/final.sum: $(TOP_DIR)/route.odb $(LANE_DIR)/final.gds FORCE
	$(call content_sum,$< $(LANE_DIR)/final.gds $(TOP_BACKEND_INPUTS) flow/final.tcl)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum
	$(call layout,prc_top,final)

$(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/picture.tcl
	$(call picture,prc_top,$(TOP_DIR)/final.def,$@)

.PHONY: cts-top route-global-top route-top final-top picture-top-final

cts-top: $(TOP_DIR)/cts.odb
route-global-top: $(TOP_DIR)/route_global.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.gds
picture-top-final: $(TOP_DIR)/final.png

# flat timing of both levels
# Each corner, and for flat timing each mode too, has a session of its own, so make -k
# runs them all. The -fault targets must fail, one on a copy with delay cells planted in
# front of a lane's clk_sym pin and the other with clk_dsp tightened to FAULT_PERIOD.
FLAT_INPUTS := $(TOP_DIR)/final.v $(LANE_DIR)/final.v \
  $(foreach level,$(TOP_DIR) $(LANE_DIR),$(addprefix $(level)/,final.spef final_max.spef final_min.spef))
FLAT_REPORTS := $(TOP_DIR)/reports/flat
SKEW_FAULT_DIR := $(TOP_DIR)/skew_fault
SKEW_FAULT_PIN ?= u_lane2/clk_sym
FAULT_PERIOD ?= 4.5
FLAT_FUNC := flat-timing-func-slow flat-timing-func-fast
FLAT_SHIFT := flat-timing-shift-slow flat-timing-shift-fast

.PHONY: clock-report clock-report-slow clock-report-fast clock-report-fault \
	flat-timing $(FLAT_FUNC) $(FLAT_SHIFT) flat-timing-fault

clock-report: clock-report-slow clock-report-fast

clock-report-slow clock-report-fast: LEVEL_DIR := $(TOP_DIR)
clock-report-slow clock-report-fast: clock-report-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/clock_report.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_CORNER=$*,$(FLAT_REPORTS)/clock_$*.rpt)

clock-report-fault: LEVEL_DIR := $(TOP_DIR)
clock-report-fault: $(FLAT_INPUTS) tests/plant_clock_skew.tcl
	rm -rf $(SKEW_FAULT_DIR) && mkdir -p $(SKEW_FAULT_DIR)
	$(call level_script,prc_top,tests/plant_clock_skew.tcl,FLOW_SDC=$(SDC_prc_top) FAULT_DIR=$(SKEW_FAULT_DIR) FAULT_PIN=$(SKEW_FAULT_PIN),$(SKEW_FAULT_DIR)/plant.rpt)
	$(call level_script,prc_top,scripts/clock_report.tcl,FLOW_SDC=$(SDC_prc_top) FLOW_RESULTS=$(SKEW_FAULT_DIR) TIMING_CORNER=slow,$(SKEW_FAULT_DIR)/clock_slow.rpt)

flat-timing: $(FLAT_FUNC) $(FLAT_SHIFT)

$(FLAT_FUNC) $(FLAT_SHIFT): LEVEL_DIR := $(TOP_DIR)
$(FLAT_FUNC): flat-timing-func-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/flat_timing.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_MODE=func \
	  TIMING_CORNER=$*,$(FLAT_REPORTS)/func_$*.rpt)

$(FLAT_SHIFT): flat-timing-shift-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/flat_timing.tcl,FLOW_SDC=$(SDC_SHIFT_prc_top) TIMING_MODE=shift \
	  TIMING_CORNER=$*,$(FLAT_REPORTS)/shift_$*.rpt)

flat-timing-fault: LEVEL_DIR := $(TOP_DIR)
flat-timing-fault: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/flat_timing.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_MODE=func TIMING_CORNER=slow FLAT_PERIOD=$(FAULT_PERIOD),$(FLAT_REPORTS)/fault_func_slow.rpt)


# paths across the lanes' edges, on the top with lane views and on the flat design
# The first session lists the worst setup and hold paths through a lane's data pins,
# with the lane clock pins' insertion that the views state. The second times the same
# paths flat and gives the routed lanes' insertion.
EDGE_REPORTS := $(TOP_DIR)/reports/edge
LANE_EDGE := lane-edge-func-slow lane-edge-func-fast lane-edge-shift-slow lane-edge-shift-fast

.PHONY: lane-edge $(LANE_EDGE)

lane-edge: $(LANE_EDGE)

$(LANE_EDGE): LEVEL_DIR := $(TOP_DIR)
$(LANE_EDGE): lane-edge-%: $(FLAT_INPUTS) $(TOP_DIR)/final.odb $(TOP_CORNER_VIEWS) $(LANE_VIEWS)/prc_lane_typ.lib
	$(call level_script,prc_top,scripts/lane_edge.tcl,FLOW_SDC=$(if $(filter shift-%,$*),$(SDC_SHIFT_prc_top),$(SDC_prc_top)) \
	  TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_CORNER=$(lastword $(subst -, ,$*)) EDGE_DESIGN=top \
	  EDGE_LIST=$(EDGE_REPORTS)/$*.list,$(EDGE_REPORTS)/$*_top.rpt)
	$(call level_script,prc_top,scripts/lane_edge.tcl,FLOW_SDC=$(if $(filter shift-%,$*),$(SDC_SHIFT_prc_top),$(SDC_prc_top)) \
	  TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_CORNER=$(lastword $(subst -, ,$*)) EDGE_DESIGN=flat \
	  EDGE_LIST=$(EDGE_REPORTS)/$*.list,$(EDGE_REPORTS)/$*_flat.rpt)

# worst setup slack of each clock pair at an earlier stage of either level, for the
# record of a closure round: make stage-pairs-LEVEL-STAGE, LEVEL lane or top, STAGE place,
# cts or route_global
STAGE_PAIRS := $(foreach level,lane top,$(foreach stage,place cts route_global,stage-pairs-$(level)-$(stage)))

.PHONY: $(STAGE_PAIRS)

$(filter stage-pairs-lane-%,$(STAGE_PAIRS)): LEVEL_DIR := $(LANE_DIR)
$(filter stage-pairs-lane-%,$(STAGE_PAIRS)): stage-pairs-lane-%: $(LANE_DIR)/%.odb
	$(call level_script,prc_lane,scripts/stage_pairs.tcl,STAGE=$* FLOW_SDC=$(SDC_prc_lane),$(LANE_DIR)/reports/pairs_$*.rpt)

$(filter stage-pairs-top-%,$(STAGE_PAIRS)): LEVEL_DIR := $(TOP_DIR)
$(filter stage-pairs-top-%,$(STAGE_PAIRS)): stage-pairs-top-%: $(TOP_DIR)/%.odb
	$(call level_script,prc_top,scripts/stage_pairs.tcl,STAGE=$* FLOW_SDC=$(SDC_prc_top),$(TOP_DIR)/reports/pairs_$*.rpt)
