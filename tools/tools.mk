SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck

PNR_FLAGS = -threads $(THREADS) -no_splash -exit

# synthesis of one level into $(LEVEL_DIR)/synth.v
define synthesize
	mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	rm -rf $(LEVEL_DIR)/synth_stages
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC_$(1)) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) SYNTH_OUT=$(LEVEL_DIR)/synth.v \
	SYNTH_STAGES=$(LEVEL_DIR)/synth_stages SYNTH_REPORTS=$(LEVEL_DIR)/reports \
	$(SYNTH_TOOL) tools/synth.tcl 2> $(LEVEL_DIR)/logs/synth.log
endef

# one layout stage, flow/$(2).tcl, for level $(1)
define layout
	mkdir -p $(LEVEL_DIR)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(LEVEL_DIR) FLOW_SDC=$(SDC_$(1)) \
	FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks $(PNR_TOOL) $(PNR_FLAGS) \
	$(if $(filter 1,$(STRICT)),--no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) --run-record $(LEVEL_DIR)/logs/$(2).run.json) \
	-log $(LEVEL_DIR)/logs/$(2).log flow/$(2).tcl > /dev/null
endef

# timing view of one corner, $(2), and at the slow corner the abstract, from stage $(3),
# with the constraints $(4) and the parasitics $(5), or estimated wires where it is empty
define timing_view
	mkdir -p $(LEVEL_DIR)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(LEVEL_DIR) FLOW_THREADS=$(THREADS) \
	VIEW_CORNER=$(2) VIEW_STAGE=$(3) VIEW_SDC=$(4) VIEW_SPEF=$(5) $(PNR_TOOL) $(PNR_FLAGS) \
	-log $(LEVEL_DIR)/logs/views_$(2).log flow/views.tcl > /dev/null
endef

# floorplan check on a saved stage
define check_layout
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) CHECK_LAYOUT=$(2) $(PNR_TOOL) $(PNR_FLAGS) scripts/check_floorplan.tcl \
	2>&1 | grep -E '^(PASS|FAIL|INFO|floorplan check)'; exit $${PIPESTATUS[0]}
endef

# layout picture from a DEF, by OpenROAD's GUI without a display
define picture
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) PICTURE_DEF=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(LEVEL_DIR)/logs/picture.log 2>&1
endef

# equivalence of the placed netlist with the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the resolved build folder with its inputs one level down.
define equivalence
	rm -rf $(LEVEL_DIR)/eqcheck && mkdir -p $(LEVEL_DIR)/eqcheck/in
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(LEVEL_DIR) EQ_DIR=$(LEVEL_DIR)/eqcheck \
	$(PNR_TOOL) $(PNR_FLAGS) tools/eq_netlist.tcl > $(LEVEL_DIR)/logs/eq_netlist.log 2>&1
	FLOW_LEVEL=$(1) EQ_DIR=$(LEVEL_DIR)/eqcheck \
	$(SYNTH_TOOL) tools/eq_reference.tcl 2> $(LEVEL_DIR)/logs/eq_reference.log
	cp -r $(LEVEL_DIR)/synth_stages $(LEVEL_DIR)/eqcheck/in/stages
	FLOW_LEVEL=$(1) tclsh tools/eq_job.tcl $(LEVEL_DIR)/eqcheck/job.yaml $(THREADS)
	cd $$(realpath $(LEVEL_DIR)/eqcheck) && $(EQ_TOOL) --config job.yaml > ../logs/eqcheck.log 2>&1; \
	  status=$$?; tail -4 ../logs/eqcheck.log; exit $$status
endef

# four-state simulation of testbench $(1) from file list $(2) into log $(3), run options $(4)
# The kit's cell models are read with their timing off, so every netlist runs zero-delay.
SIM_TOOL := poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

define simulate
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) \
	  --top $(1) -f $(2) $(4) > $(3) 2>&1; \
	  status=$$?; grep -v -e ': warning: ' -e '^ *Time: ' -e '^$$' $(3); exit $$status
endef

# a project script, $(2), on the finished level $(1) with the settings $(3), into report $(4)
# The script writes the report itself. Its log stands beside the report.
define level_script
	mkdir -p $(dir $(4))
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(LEVEL_DIR) FLOW_THREADS=$(THREADS) $(3) \
	TIMING_REPORT=$(4) $(PNR_TOOL) $(PNR_FLAGS) -log $(basename $(4)).log $(2) > /dev/null; \
	  status=$$?; cat $(4) 2>/dev/null || tail -3 $(basename $(4)).log; exit $$status
endef
