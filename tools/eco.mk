# synthesis of the patched copy $(ECO_SOURCE) into $(ECO_DIR)/synth.v, its netlist as
# json for the cone extraction and its stages as hints
define eco_synthesize
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	rm -rf $(ECO_DIR)/synth_stages
	FLOW_LEVEL=prc_top FLOW_BUILD=$(abspath $(BUILD)) FLOW_THREADS=$(THREADS) FLOW_SDC=$(abspath $(SDC_prc_top)) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) ECO_SOURCE=$(abspath $(ECO_SOURCE)) SYNTH_OUT=$(abspath $(ECO_DIR))/synth.v \
	SYNTH_STAGES=$(abspath $(ECO_DIR))/synth_stages SYNTH_REPORTS=$(abspath $(ECO_DIR))/reports \
	$(SYNTH_TOOL) tools/eco_synth.tcl 2> $(ECO_DIR)/logs/synth.log
endef

# changed points between the released netlist $(1) and the patched one, by proof
# The new registers become free inputs of both netlists, so that every register that
# pairs by name is compared in full. An equal pair passes, and a different one is
# refuted with a trace. Any undecided point stops the step.
define eco_compare
	rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)/in
	tclsh tools/eco_cut.tcl $(1) $(ECO_DIR)/synth.v $(ECO_COMPARE)/in/released.v $(ECO_COMPARE)/in/patched.v \
	  $(ECO_COMPARE)/new_registers.txt
	FLOW_LEVEL=prc_top FLOW_BUILD=$(abspath $(BUILD)) tclsh tools/eco_compare_job.tcl $(ECO_COMPARE)/job.yaml $(THREADS)
	cd $$(realpath $(ECO_COMPARE)) && $(EQ_TOOL) --config job.yaml > ../logs/compare.log 2>&1; \
	  status=$$?; tail -2 ../logs/compare.log; test $$status -le 1
	tclsh tools/eco_changes.tcl $(ECO_COMPARE)/report.json $(ECO_COMPARE)/changes.txt
endef

# cones of the changed points in the patched netlist
define eco_cones
	tclsh tools/eco_cones.tcl $(ECO_DIR)/synth.v.json $(ECO_COMPARE)/changes.txt $(ECO_COMPARE)/new_registers.txt $@
endef

# the layout patch on the released database in $(ECO_RELEASE)
define eco_layout
	mkdir -p $(ECO_DIR)/logs
	FLOW_LEVEL=prc_top FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(ECO_RELEASE) FLOW_SDC=$(SDC_prc_top) \
	FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks ECO_DIR=$(ECO_DIR) ECO_CONES=$(ECO_DIR)/cones.txt \
	$(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_DIR)/logs/eco_patch.log flow/eco_patch.tcl > /dev/null
endef

# the change in metal alone, by spare cells, on the released database in $(ECO_RELEASE)
define eco_spares_layout
	mkdir -p $(ECO_DIR)/logs
	FLOW_LEVEL=prc_top FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(ECO_RELEASE) FLOW_SDC=$(SDC_prc_top) \
	FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks ECO_DIR=$(ECO_DIR) \
	$(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_DIR)/logs/eco_spares.log flow/eco_spares.tcl > /dev/null
endef

# equivalence of the patched database with the patched RTL, scan held off
define eco_equivalence
	rm -rf $(ECO_DIR)/eqcheck && mkdir -p $(ECO_DIR)/eqcheck/in
	FLOW_LEVEL=prc_top FLOW_BUILD=$(BUILD) ECO_ODB=$(1) EQ_DIR=$(ECO_DIR)/eqcheck \
	$(PNR_TOOL) $(PNR_FLAGS) tools/eco_eq_netlist.tcl > $(ECO_DIR)/logs/eq_netlist.log 2>&1
	FLOW_LEVEL=prc_top FLOW_BUILD=$(abspath $(BUILD)) ECO_SOURCE=$(abspath $(ECO_SOURCE)) EQ_DIR=$(abspath $(ECO_DIR))/eqcheck \
	$(SYNTH_TOOL) tools/eco_eq_reference.tcl 2> $(ECO_DIR)/logs/eq_reference.log
	cp -r $(ECO_DIR)/synth_stages $(ECO_DIR)/eqcheck/in/stages
	FLOW_LEVEL=prc_top tclsh tools/eq_job.tcl $(ECO_DIR)/eqcheck/job.yaml $(THREADS)
	cd $$(realpath $(ECO_DIR)/eqcheck) && $(EQ_TOOL) --config job.yaml > ../logs/eqcheck.log 2>&1; \
	  status=$$?; tail -4 ../logs/eqcheck.log; exit $$status
endef
