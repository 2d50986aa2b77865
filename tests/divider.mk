# divider phase and latency after each reset, on the RTL and on the routed netlists
DIVIDER_TOP_NETLIST := $(TOP_DIR)/final.v
DIVIDER_LANE_NETLIST := $(LANE_DIR)/final.v

.PHONY: divider-phase divider-phase-netlist divider-phase-fault

divider-phase:
	$(call rtl_list,$(OWN_DIR)/divider_phase.f,rtl,tests/divider_phase_tb.sv)
	$(call simulate,divider_phase_tb,$(OWN_DIR)/divider_phase.f,$(OWN_DIR)/divider_phase.log)

divider-phase-netlist: $(DIVIDER_TOP_NETLIST) $(DIVIDER_LANE_NETLIST)
	mkdir -p $(OWN_DIR)
	printf '%s\n' -DFUNCTIONAL $(DIVIDER_TOP_NETLIST) $(DIVIDER_LANE_NETLIST) $(SIM_TWO_PORT) $(SIM_ONE_PORT) \
	  $(SIM_CELLS) tests/divider_phase_tb.sv > $(OWN_DIR)/divider_phase_netlist.f
	$(call simulate,divider_phase_tb,$(OWN_DIR)/divider_phase_netlist.f,$(OWN_DIR)/divider_phase_netlist.log)

# The fault run must fail. Its patch makes the divide-by-4 start one clk_dsp cycle late.
divider-phase-fault:
	$(call planted_rtl,$(OWN_DIR)/divider_fault,tests/cases/divider_late_start.patch)
	$(call rtl_list,$(OWN_DIR)/divider_fault.f,$(OWN_DIR)/divider_fault/rtl,tests/divider_phase_tb.sv)
	$(call simulate,divider_phase_tb,$(OWN_DIR)/divider_fault.f,$(OWN_DIR)/divider_fault.log)
