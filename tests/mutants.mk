# internal-state probe for the top's surviving mutants
# Each -NN target plants one mutant in a copy of the RTL and must fail.
PROBE_CASES := $(patsubst tests/cases/mutant_%.patch,%,$(wildcard tests/cases/mutant_*.patch))
PROBE_NUMBERS := $(sort $(foreach case,$(PROBE_CASES),$(firstword $(subst _, ,$(case)))))

.PHONY: mutant-probe $(addprefix mutant-probe-,$(PROBE_NUMBERS))

mutant-probe:
	$(call rtl_list,$(OWN_DIR)/mutant_probe.f,rtl,tests/mutant_probe_tb.sv)
	$(call simulate,mutant_probe_tb,$(OWN_DIR)/mutant_probe.f,$(OWN_DIR)/mutant_probe.log)

$(addprefix mutant-probe-,$(PROBE_NUMBERS)): mutant-probe-%:
	$(call planted_rtl,$(OWN_DIR)/mutant_$*,$(wildcard tests/cases/mutant_$*_*.patch))
	$(call rtl_list,$(OWN_DIR)/mutant_$*.f,$(OWN_DIR)/mutant_$*/rtl,tests/mutant_probe_tb.sv)
	$(call simulate,mutant_probe_tb,$(OWN_DIR)/mutant_$*.f,$(OWN_DIR)/mutant_$*.log)
