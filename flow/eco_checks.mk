# the project's checks on the routed top after the ECO
# The same scripts as for the release run on the ECO's final files, with the released
# lanes, and write their reports under the ECO's folder.
ECO_FLAT_INPUTS := $(ECO_DIR)/final.v $(LANE_DIR)/final.v \
  $(foreach level,$(ECO_DIR) $(LANE_DIR),$(addprefix $(level)/,final.spef final_max.spef final_min.spef))
ECO_FLAT_REPORTS := $(ECO_DIR)/reports/flat
ECO_EDGE_REPORTS := $(ECO_DIR)/reports/edge
ECO_OWN_DIR := $(ECO_DIR)/checks
ECO_FLAT := eco-flat-timing-func-slow eco-flat-timing-func-fast eco-flat-timing-shift-slow eco-flat-timing-shift-fast
ECO_CLOCK := eco-clock-report-slow eco-clock-report-fast
ECO_PAIRS := eco-clock-pairs-func-slow eco-clock-pairs-func-fast eco-clock-pairs-shift-slow eco-clock-pairs-shift-fast
ECO_EDGE := eco-lane-edge-func-slow eco-lane-edge-func-fast eco-lane-edge-shift-slow eco-lane-edge-shift-fast
ECO_PATHS := eco-paths-func-slow eco-paths-func-fast eco-paths-shift-slow eco-paths-shift-fast

# registers that the change added: the cones' new registers, or the spare flops it used
ECO_ADDED := $(if $(filter spares,$(ECO_METHOD)),$(ECO_DIR)/spare_registers.txt,$(ECO_COMPARE)/new_registers.txt)

# The clock report watches the changed and the added registers, each instance in the
# third field, and holds their skew to the limit within a domain.
$(ECO_DIR)/clock_watch.txt: $(ECO_COMPARE)/changes.txt $(ECO_DIR)/eco.odb
	sed -E 's/^register (\{[^}]*\}|[^ ]+) ([^ ]+) /register \2 /' $(ECO_COMPARE)/changes.txt > $@
	cat $(ECO_ADDED) >> $@

eco_mode = $(firstword $(subst -, ,$(1)))
eco_corner = $(lastword $(subst -, ,$(1)))
eco_sdc = $(if $(filter shift,$(call eco_mode,$(1))),$(SDC_SHIFT_prc_top),$(SDC_prc_top))

.PHONY: eco-checks eco-flat-timing eco-clock-report eco-clock-pairs eco-lane-edge eco-paths $(ECO_FLAT) $(ECO_CLOCK) \
	$(ECO_PAIRS) $(ECO_EDGE) $(ECO_PATHS) eco-equivalence-final eco-check-floorplan-final eco-scan-shift-final \
	eco-divider-phase-netlist

eco-flat-timing: $(ECO_FLAT)
eco-clock-report: $(ECO_CLOCK)
eco-clock-pairs: $(ECO_PAIRS)
eco-lane-edge: $(ECO_EDGE)
eco-paths: $(ECO_PATHS)

$(ECO_FLAT) $(ECO_CLOCK) $(ECO_PAIRS) $(ECO_EDGE) $(ECO_PATHS): LEVEL_DIR := $(ECO_DIR)

$(ECO_FLAT): eco-flat-timing-%: $(ECO_FLAT_INPUTS)
	$(call level_script,prc_top,scripts/flat_timing.tcl,FLOW_SDC=$(call eco_sdc,$*) TIMING_MODE=$(call eco_mode,$*) \
	  TIMING_CORNER=$(call eco_corner,$*),$(ECO_FLAT_REPORTS)/$(subst -,_,$*).rpt)

$(ECO_CLOCK): eco-clock-report-%: $(ECO_FLAT_INPUTS) $(ECO_DIR)/clock_watch.txt
	$(call level_script,prc_top,scripts/clock_report.tcl,FLOW_SDC=$(SDC_prc_top) TIMING_CORNER=$* \
	  CLOCK_WATCH=$(ECO_DIR)/clock_watch.txt,$(ECO_FLAT_REPORTS)/clock_$*.rpt)

$(ECO_PAIRS): eco-clock-pairs-%: $(ECO_FLAT_INPUTS)
	$(call level_script,prc_top,scripts/clock_pairs.tcl,FLOW_SDC=$(call eco_sdc,$*) TIMING_MODE=$(call eco_mode,$*) \
	  TIMING_CORNER=$(call eco_corner,$*),$(ECO_FLAT_REPORTS)/pairs_$(subst -,_,$*).rpt)

$(ECO_EDGE): eco-lane-edge-%: $(ECO_FLAT_INPUTS) $(ECO_DIR)/final.odb $(TOP_CORNER_VIEWS) $(LANE_VIEWS)/prc_lane_typ.lib
	$(call level_script,prc_top,scripts/lane_edge.tcl,FLOW_SDC=$(call eco_sdc,$*) TIMING_MODE=$(call eco_mode,$*) \
	  TIMING_CORNER=$(call eco_corner,$*) EDGE_DESIGN=top EDGE_LIST=$(ECO_EDGE_REPORTS)/$*.list,$(ECO_EDGE_REPORTS)/$*_top.rpt)
	$(call level_script,prc_top,scripts/lane_edge.tcl,FLOW_SDC=$(call eco_sdc,$*) TIMING_MODE=$(call eco_mode,$*) \
	  TIMING_CORNER=$(call eco_corner,$*) EDGE_DESIGN=flat EDGE_LIST=$(ECO_EDGE_REPORTS)/$*.list,$(ECO_EDGE_REPORTS)/$*_flat.rpt)

# worst paths into the changed and new registers and out of the new ones, on the top
# with lane views, as sign-off times it
$(ECO_PATHS): eco-paths-%: $(ECO_DIR)/final.odb $(ECO_DIR)/final_max.spef $(ECO_DIR)/final_min.spef \
  $(TOP_CORNER_VIEWS) scripts/eco_paths.tcl
	$(call level_script,prc_top,scripts/eco_paths.tcl,FLOW_SDC=$(call eco_sdc,$*) TIMING_MODE=$(call eco_mode,$*) \
	  TIMING_CORNER=$(call eco_corner,$*) ECO_CHANGES=$(ECO_COMPARE)/changes.txt \
	  ECO_NEW_REGISTERS=$(ECO_ADDED),$(ECO_FLAT_REPORTS)/paths_$(subst -,_,$*).rpt)

# equivalence of the final netlist, after routing and fill, with the patched RTL
eco-equivalence-final: $(ECO_DIR)/final.odb
	$(call eco_equivalence,$(ECO_DIR)/final.odb)

eco-check-floorplan-final: LEVEL_DIR := $(ECO_DIR)
eco-check-floorplan-final: $(ECO_DIR)/final.odb
	$(call check_layout,prc_top,$<)

# scan shift of the final netlist, with the chain lengths that the patch step reports
eco-scan-shift-final: $(ECO_DIR)/final.odb $(ECO_DIR)/chains.txt
	@mkdir -p $(ECO_OWN_DIR)
	printf '%s\n' -DFUNCTIONAL -Itests $(ECO_DIR)/final.v $(LANE_DIR)/final.v $(SIM_TWO_PORT) $(SIM_ONE_PORT) \
	  $(SIM_CELLS) tests/scan_shift_top_tb.sv > $(ECO_OWN_DIR)/scan_top.f
	$(call simulate,scan_shift_top_tb,$(ECO_OWN_DIR)/scan_top.f,$(ECO_OWN_DIR)/scan_top.log,+chain_file=$(ECO_DIR)/chains.txt)

eco-divider-phase-netlist: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_OWN_DIR)
	printf '%s\n' -DFUNCTIONAL $(ECO_DIR)/final.v $(LANE_DIR)/final.v $(SIM_TWO_PORT) $(SIM_ONE_PORT) \
	  $(SIM_CELLS) tests/divider_phase_tb.sv > $(ECO_OWN_DIR)/divider_phase_netlist.f
	$(call simulate,divider_phase_tb,$(ECO_OWN_DIR)/divider_phase_netlist.f,$(ECO_OWN_DIR)/divider_phase_netlist.log)

# the four-state reset check, the latency and the divider phase on the patched RTL
.PHONY: eco-xcheck eco-latency eco-divider-phase eco-antenna

eco-xcheck: $(ECO_COPY)/applied
	$(call rtl_list,$(ECO_OWN_DIR)/xcheck.f,$(ECO_COPY)/rtl,tests/xcheck_tb.sv)
	$(call simulate,xcheck_tb,$(ECO_OWN_DIR)/xcheck.f,$(ECO_OWN_DIR)/xcheck.log)

eco-latency: $(ECO_COPY)/applied
	$(call rtl_list,$(ECO_OWN_DIR)/latency.f,$(ECO_COPY)/rtl,tests/latency_tb.sv)
	$(call simulate,latency_tb,$(ECO_OWN_DIR)/latency.f,$(ECO_OWN_DIR)/latency.log)

eco-divider-phase: $(ECO_COPY)/applied
	$(call rtl_list,$(ECO_OWN_DIR)/divider_phase.f,$(ECO_COPY)/rtl,tests/divider_phase_tb.sv)
	$(call simulate,divider_phase_tb,$(ECO_OWN_DIR)/divider_phase.f,$(ECO_OWN_DIR)/divider_phase.log)

# the stricter antenna deck on the ECO'd top's GDS with the lanes in it
eco-antenna: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory antenna-top ANTENNA_GDS=$(ECO_DIR)/final.gds ANTENNA_DIR=$(ECO_OWN_DIR)/antenna

# layers of the ECO'd top's GDS against the released top's
# The change may touch Metal1 to Metal4 and Via1 to Via3 only, and no cell instance. The
# fault run allows Metal1 alone and must fail.
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

.PHONY: eco-gds-layers eco-gds-layers-fault

eco-gds-layers: $(ECO_DIR)/final.gds $(ECO_RELEASE)/final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_RELEASE)/final.gds $(ECO_DIR)/final.gds --allow $(ECO_LAYERS)

eco-gds-layers-fault: $(ECO_DIR)/final.gds $(ECO_RELEASE)/final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_RELEASE)/final.gds $(ECO_DIR)/final.gds --allow Metal1

# every check on the ECO'd top
eco-checks: eco-flat-timing eco-clock-report eco-clock-pairs eco-lane-edge eco-paths eco-equivalence-final \
	eco-check-floorplan-final eco-scan-shift-final eco-divider-phase-netlist eco-xcheck eco-latency eco-divider-phase \
	eco-gds-layers
