# internal-state probes for the surviving mutants of the top and of the lane
# Each planted target applies one mutant to a copy of the RTL and must fail.
PROBE_CASES := $(patsubst tests/cases/mutant_%.patch,%,$(wildcard tests/cases/mutant_[0-9]*.patch))
PROBE_NUMBERS := $(sort $(foreach case,$(PROBE_CASES),$(firstword $(subst _, ,$(case)))))
LANE_PROBE_CASES := $(patsubst tests/cases/mutant_lane_%.patch,%,$(wildcard tests/cases/mutant_lane_*.patch))
LANE_PROBE_NUMBERS := $(sort $(foreach case,$(LANE_PROBE_CASES),$(firstword $(subst _, ,$(case)))))

.PHONY: mutant-probe $(addprefix mutant-probe-,$(PROBE_NUMBERS)) $(addprefix mutant-probe-lane-,$(LANE_PROBE_NUMBERS))

mutant-probe:
	$(call rtl_list,$(OWN_DIR)/mutant_probe.f,rtl,tests/mutant_probe_tb.sv)
	$(call simulate,mutant_probe_tb,$(OWN_DIR)/mutant_probe.f,$(OWN_DIR)/mutant_probe.log)
	$(call rtl_list,$(OWN_DIR)/mutant_probe_lane.f,rtl,tests/mutant_probe_lane_tb.sv)
	$(call simulate,mutant_probe_lane_tb,$(OWN_DIR)/mutant_probe_lane.f,$(OWN_DIR)/mutant_probe_lane.log,+port_trace=$(OWN_DIR)/mutant_probe_lane.ports)

# top mutants, on the top's probe
$(addprefix mutant-probe-,$(PROBE_NUMBERS)): mutant-probe-%:
	$(call planted_rtl,$(OWN_DIR)/mutant_$*,$(wildcard tests/cases/mutant_$*_*.patch))
	$(call rtl_list,$(OWN_DIR)/mutant_$*.f,$(OWN_DIR)/mutant_$*/rtl,tests/mutant_probe_tb.sv)
	$(call simulate,mutant_probe_tb,$(OWN_DIR)/mutant_$*.f,$(OWN_DIR)/mutant_$*.log)

# lane mutants, on the lane's own probe
$(addprefix mutant-probe-lane-,$(LANE_PROBE_NUMBERS)): mutant-probe-lane-%:
	$(call planted_rtl,$(OWN_DIR)/mutant_lane_$*,$(wildcard tests/cases/mutant_lane_$*_*.patch))
	$(call rtl_list,$(OWN_DIR)/mutant_lane_$*.f,$(OWN_DIR)/mutant_lane_$*/rtl,tests/mutant_probe_lane_tb.sv)
	$(call simulate,mutant_probe_lane_tb,$(OWN_DIR)/mutant_lane_$*.f,$(OWN_DIR)/mutant_lane_$*.log,+port_trace=$(OWN_DIR)/mutant_lane_$*.ports)
