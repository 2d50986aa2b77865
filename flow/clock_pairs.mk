# worst slack of every clock pair on the flat routed design
# Each mode and corner has a session of its own, as for flat timing, so make -k runs
# them all. This file uses FLAT_INPUTS and FAULT_PERIOD and must be included after
# flow/backend_top.mk. clock-pairs-fault must fail, with clk_dsp tightened to
# FAULT_PERIOD.
PAIRS_FUNC := clock-pairs-func-slow clock-pairs-func-fast
PAIRS_SHIFT := clock-pairs-shift-slow clock-pairs-shift-fast
PAIRS_REPORTS := $(TOP_DIR)/reports/flat

.PHONY: clock-pairs $(PAIRS_FUNC) $(PAIRS_SHIFT) clock-pairs-fault

clock-pairs: $(PAIRS_FUNC) $(PAIRS_SHIFT)

$(PAIRS_FUNC) $(PAIRS_SHIFT) clock-pairs-fault: LEVEL_DIR := $(TOP_DIR)
$(PAIRS_FUNC): clock-pairs-func-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/clock_pairs.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_MODE=func \
	  TIMING_CORNER=$*,$(PAIRS_REPORTS)/pairs_func_$*.rpt)

$(PAIRS_SHIFT): clock-pairs-shift-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/clock_pairs.tcl,FLOW_SDC=$(SDC_SHIFT_prc_top) TIMING_MODE=shift \
	  TIMING_CORNER=$*,$(PAIRS_REPORTS)/pairs_shift_$*.rpt)

clock-pairs-fault: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/clock_pairs.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_MODE=func \
	  TIMING_CORNER=slow FLAT_PERIOD=$(FAULT_PERIOD),$(PAIRS_REPORTS)/pairs_fault_func_slow.rpt)

# paths and loads that each timing exception covers
# The top's constraints are measured on the flat design and on the top with its lanes
# as blocks, the lane's on the lane alone. A target fails when an exception covers
# nothing.
mode_sdc = $(if $(filter shift,$(2)),$(SDC_SHIFT_$(1)),$(SDC_$(1)))
EXCEPTION_FLAT := exception-paths-flat-func exception-paths-flat-shift
EXCEPTION_TOP := exception-paths-top-func exception-paths-top-shift
EXCEPTION_LANE := exception-paths-lane-func exception-paths-lane-shift

.PHONY: exception-paths $(EXCEPTION_FLAT) $(EXCEPTION_TOP) $(EXCEPTION_LANE)

exception-paths: $(EXCEPTION_FLAT) $(EXCEPTION_TOP) $(EXCEPTION_LANE)

$(EXCEPTION_FLAT) $(EXCEPTION_TOP): LEVEL_DIR := $(TOP_DIR)
$(EXCEPTION_FLAT): exception-paths-flat-%: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/exception_paths.tcl,FLOW_SDC=$(call mode_sdc,prc_top,$*) \
	  EXCEPTION_DESIGN=flat TIMING_CORNER=slow,$(PAIRS_REPORTS)/exceptions_flat_$*.rpt)

$(EXCEPTION_TOP): exception-paths-top-%: $(TOP_DIR)/final.odb $(TOP_DIR)/final_max.spef $(TOP_BLOCK_VIEWS)
	$(call level_script,prc_top,scripts/exception_paths.tcl,FLOW_SDC=$(call mode_sdc,prc_top,$*) \
	  EXCEPTION_DESIGN=top TIMING_CORNER=slow,$(TOP_DIR)/reports/exceptions_$*.rpt)

$(EXCEPTION_LANE): LEVEL_DIR := $(LANE_DIR)
$(EXCEPTION_LANE): exception-paths-lane-%: $(LANE_DIR)/final.v $(LANE_DIR)/final_max.spef
	$(call level_script,prc_lane,scripts/exception_paths.tcl,FLOW_SDC=$(call mode_sdc,prc_lane,$*) \
	  EXCEPTION_DESIGN=lane TIMING_CORNER=slow,$(LANE_DIR)/reports/exceptions_$*.rpt)
