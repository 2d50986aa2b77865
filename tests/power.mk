# workload power of the routed levels, over the whole workload run and over its steady traffic
# The lane runs the lane's own sign-off bench (the RTL top with the lane netlist in every slot)
# and the top runs the top's (its netlist with the lane RTL). Both take the activity of the
# lane in slot 0 or of the top itself, as sign-off does, on the project's bench.
# POWER_TOP_NAME, POWER_TOP_SRC and the netlist and parasitics variables name another
# build.
POWER_DIR ?= $(BUILD)/power
POWER_SRC ?= .
POWER_TOP_SRC ?= $(POWER_SRC)
POWER_TOP_NAME ?= $(NAME_top)
POWER_LANE_NETLIST ?= $(LANE_DIR)/final.v
POWER_LANE_SPEF ?= $(LANE_DIR)/final.spef
POWER_TOP_NETLIST ?= $(TOP_DIR)/final.v
POWER_TOP_SPEF ?= $(TOP_DIR)/final.spef
POWER_LANE_VIEW ?= $(LANE_DIR)/views/prc_lane_typ.lib
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(POWER_LANE_VIEW)
POWER_TABLES = python3 scripts/power_breakdown.py $(addprefix --liberty ,$(POWER_LIBERTY))
POWER_TOPS := prc_tb power_window_tb
POWER_RUN := +test=workload +period_ns=$(GRADE_PERIOD)
POWER_PS = awk '{ printf "%d", $$1 * 1000 + 0.5 }'

# file list $(1) from source tree $(2) with the design files $(3)
# The list is rewritten only when its text changes, so that the runs behind it are not redone.
define power_list
	mkdir -p $(dir $(1))
	printf '%s\n' -DFUNCTIONAL $(SIM_GRADE_FLAGS) -I$(2)/rtl/common -I$(2)/tb $(2)/rtl/prc_pkg.sv \
	  $(sort $(wildcard $(2)/rtl/common/*.sv)) $(3) $(SIM_TWO_PORT) $(SIM_ONE_PORT) $(SIM_CELLS) \
	  $(2)/model/prc_model_pkg.sv $(2)/tb/prc_tb.sv tests/power_window_tb.sv > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# window start from an RTL run of file list $(1) into $(2)
# The netlist runs check that their window starts at the same time.
define power_window
	$(call simulate_activity,$(POWER_TOPS),$(1),$(basename $(2)).log,$(POWER_RUN))
	sed -n 's/^POWER WINDOW START \([0-9.]*\) ns$$/\1/p' $(basename $(2)).log > $(2)
	test "$$(wc -l < $(2))" = 1 || { echo "no single steady window in $(basename $(2)).log"; exit 1; }
endef

# power of level $(1) from activity $(2) of scope $(3) into folder $(4), netlist $(5), parasitics $(6)
define power_analysis
	mkdir -p $(4)
	POWER_LEVEL=$(1) POWER_SAIF=$(2) POWER_SCOPE=$(3) POWER_OUT=$(4) POWER_NETLIST=$(5) POWER_SPEF=$(6) \
	POWER_LANE_VIEW=$(POWER_LANE_VIEW) sta -no_splash -exit scripts/power_window.tcl > $(4)/power.log 2>&1; \
	  status=$$?; grep -E '^(Total|Error|POWER)' $(4)/power.log; exit $$status
endef

.PHONY: power-lane power-top power-tables

# lane
POWER_LANE := $(POWER_DIR)/prc_lane

$(POWER_LANE)/rtl.f: FORCE
	$(call power_list,$@,$(POWER_SRC),$(sort $(wildcard $(POWER_SRC)/rtl/lane/*.sv $(POWER_SRC)/rtl/top/*.sv)))

$(POWER_LANE)/gates.f: FORCE
	test -f $(POWER_LANE_NETLIST)
	$(call power_list,$@,$(POWER_SRC),$(POWER_LANE_NETLIST) $(sort $(wildcard $(POWER_SRC)/rtl/top/*.sv)))

$(POWER_LANE)/window.txt: $(POWER_LANE)/rtl.f tests/power_window_tb.sv
	$(call power_window,$<,$@)

$(POWER_LANE)/whole.saif: $(POWER_LANE)/gates.f tests/power_window_tb.sv
	$(call simulate_activity,$(POWER_TOPS),$<,$(POWER_LANE)/whole.log,$(POWER_RUN),$@,prc_tb.dut.u_lane0)
	grep -q '^BENCH PASS' $(POWER_LANE)/whole.log

$(POWER_LANE)/steady.saif: WINDOW_RUN = $(POWER_RUN) +window_stop +window_start_ns=$$(cat $(POWER_LANE)/window.txt)
$(POWER_LANE)/steady.saif: WINDOW_FROM = $$($(POWER_PS) $(POWER_LANE)/window.txt)
$(POWER_LANE)/steady.saif: $(POWER_LANE)/gates.f $(POWER_LANE)/window.txt
	$(call simulate_activity,$(POWER_TOPS),$<,$(POWER_LANE)/steady.log,$(WINDOW_RUN),$@,prc_tb.dut.u_lane0,$(WINDOW_FROM))
	grep -q '^POWER WINDOW END' $(POWER_LANE)/steady.log

$(POWER_LANE)/%/power/instances.tsv: $(POWER_LANE)/%.saif scripts/power_window.tcl
	$(call power_analysis,prc_lane,$<,prc_tb/dut/u_lane0,$(POWER_LANE)/$*,$(POWER_LANE_NETLIST),$(POWER_LANE_SPEF))

power-lane: $(POWER_LANE)/whole/power/instances.tsv $(POWER_LANE)/steady/power/instances.tsv

# top
POWER_TOP := $(POWER_DIR)/$(POWER_TOP_NAME)

$(POWER_TOP)/rtl.f: FORCE
	$(call power_list,$@,$(POWER_TOP_SRC),$(sort $(wildcard $(POWER_TOP_SRC)/rtl/lane/*.sv $(POWER_TOP_SRC)/rtl/top/*.sv)))

$(POWER_TOP)/gates.f: FORCE
	test -f $(POWER_TOP_NETLIST)
	$(call power_list,$@,$(POWER_TOP_SRC),$(POWER_TOP_NETLIST) $(sort $(wildcard $(POWER_TOP_SRC)/rtl/lane/*.sv)))

$(POWER_TOP)/window.txt: $(POWER_TOP)/rtl.f tests/power_window_tb.sv
	$(call power_window,$<,$@)

$(POWER_TOP)/whole.saif: $(POWER_TOP)/gates.f tests/power_window_tb.sv
	$(call simulate_activity,$(POWER_TOPS),$<,$(POWER_TOP)/whole.log,$(POWER_RUN),$@,prc_tb.dut)
	grep -q '^BENCH PASS' $(POWER_TOP)/whole.log

$(POWER_TOP)/steady.saif: WINDOW_RUN = $(POWER_RUN) +window_stop +window_start_ns=$$(cat $(POWER_TOP)/window.txt)
$(POWER_TOP)/steady.saif: WINDOW_FROM = $$($(POWER_PS) $(POWER_TOP)/window.txt)
$(POWER_TOP)/steady.saif: $(POWER_TOP)/gates.f $(POWER_TOP)/window.txt
	$(call simulate_activity,$(POWER_TOPS),$<,$(POWER_TOP)/steady.log,$(WINDOW_RUN),$@,prc_tb.dut,$(WINDOW_FROM))
	grep -q '^POWER WINDOW END' $(POWER_TOP)/steady.log

$(POWER_TOP)/%/power/instances.tsv: $(POWER_TOP)/%.saif scripts/power_window.tcl
	$(call power_analysis,prc_top,$<,prc_tb/dut,$(POWER_TOP)/$*,$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF))

power-top: $(POWER_TOP)/whole/power/instances.tsv $(POWER_TOP)/steady/power/instances.tsv

# tables against the sign-off figures
power-tables: power-lane power-top
	$(POWER_TABLES) --column 'sign-off' $(POWER_SIGNOFF)/$(NAME_lane) \
	  --column 'whole run' $(POWER_LANE)/whole --column 'steady traffic' $(POWER_LANE)/steady \
	  > $(POWER_DIR)/prc_lane.rst
	$(POWER_TABLES) --column 'sign-off' $(POWER_SIGNOFF)/$(POWER_TOP_NAME) $(POWER_SIGNOFF)/$(NAME_lane) \
	  --column 'whole run' $(POWER_TOP)/whole $(POWER_LANE)/whole \
	  --column 'steady traffic' $(POWER_TOP)/steady $(POWER_LANE)/steady \
	  > $(POWER_DIR)/$(POWER_TOP_NAME).rst
	cat $(POWER_DIR)/prc_lane.rst $(POWER_DIR)/$(POWER_TOP_NAME).rst
