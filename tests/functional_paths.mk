# worst functional setup path of each level at the slow corner, scan paths left out
# The lane is timed on its own final database, the top on its final database with the
# lanes' timing views, as its final stage times it, and flat with the lanes' netlists.
# This file uses FLAT_INPUTS and must be included after flow/backend_top.mk.
FUNCTIONAL_PATHS := functional-paths-lane functional-paths-top functional-paths-flat

.PHONY: functional-paths $(FUNCTIONAL_PATHS)

functional-paths: $(FUNCTIONAL_PATHS)

functional-paths-lane: LEVEL_DIR := $(LANE_DIR)
functional-paths-lane: $(LANE_DIR)/final.odb $(LANE_DIR)/final_max.spef
	$(call level_script,prc_lane,scripts/functional_paths.tcl,FLOW_SDC=$(SDC_prc_lane) PATHS_DESIGN=level \
	  TIMING_CORNER=slow,$(LANE_DIR)/reports/functional/lane_func_slow.rpt)

functional-paths-top functional-paths-flat: LEVEL_DIR := $(TOP_DIR)
functional-paths-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final_max.spef $(TOP_BLOCK_VIEWS)
	$(call level_script,prc_top,scripts/functional_paths.tcl,FLOW_SDC=$(SDC_prc_top) PATHS_DESIGN=level \
	  TIMING_CORNER=slow,$(TOP_DIR)/reports/functional/top_func_slow.rpt)

functional-paths-flat: $(FLAT_INPUTS)
	$(call level_script,prc_top,scripts/functional_paths.tcl,FLOW_SDC=$(SDC_prc_top) PATHS_DESIGN=flat \
	  TIMING_CORNER=slow,$(TOP_DIR)/reports/functional/flat_func_slow.rpt)

# one setup path of the lane, cell by cell, at the slow corner
# PATH_FROM, PATH_TO and PATH_THROUGH come from the environment, since register names
# hold a dollar sign that make would expand on its own command line. BUILD may name the
# build folder of an earlier release.
.PHONY: path-cells-lane

PATH_REPORT = $(LANE_DIR)/reports/paths/lane_path_slow.rpt

path-cells-lane: LEVEL_DIR := $(LANE_DIR)
path-cells-lane: $(LANE_DIR)/final.odb $(LANE_DIR)/final_max.spef
	$(call level_script,prc_lane,scripts/path_cells.tcl,FLOW_SDC=$(SDC_prc_lane) TIMING_CORNER=slow,$(PATH_REPORT))
