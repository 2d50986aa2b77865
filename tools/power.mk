# four-state simulation with the tops $(1) from file list $(2) into log $(3), run options $(4),
# and the toggle activity of scope $(6) written as SAIF to $(5), counted from time $(7) in ps
# The activity covers the scope's nets from $(7), or from time 0 when it is empty, until the
# run ends, so a window is closed by ending the run.
define simulate_activity
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) \
	  $(foreach top,$(1),--top $(top)) -f $(2) $(4) \
	  $(if $(5),--activity $(5) --activity-scope $(6)) $(if $(7),--activity-from $(7)) > $(3) 2>&1; \
	  status=$$?; grep -v -e ': warning: ' -e '^ *Time: ' -e '^$$' $(3); exit $$status
endef
