# spare pool
# The floorplan and scan check holds the pool of every placed and final layout, and the
# hand-off writes each level's spare map and reads it back. A spare that a change in metal
# uses is named in that change's list (SPARE_USED), and both scripts take it as in use;
# without a list every spare is free. Both -fault targets must fail. check-spares-fault
# moves one spare's input off its tie in a copy of the placed lane, whose check passes
# otherwise (SPARE_FAULT=removed deletes the spare instead, SPARE_FAULT_STAGE=final takes
# the routed lane). spare-map-fault reads back a map with one fault, SPARE_MAP_FAULT:
# moved, the final lane's map with one spare moved by a site (0.48 um); free, the final
# top's map with a free nand2 marked used.
SPARE_DIR := $(OWN_DIR)/spares
SPARE_FAULT ?= input
SPARE_FAULT_STAGE ?= place
SPARE_MAP_FAULT ?= moved

.PHONY: check-spares-fault spare-map-fault

check-spares-fault: LEVEL_DIR := $(LANE_DIR)
check-spares-fault: $(LANE_DIR)/$(SPARE_FAULT_STAGE).odb tests/plant_spare_fault.tcl
	rm -rf $(SPARE_DIR)/planted && mkdir -p $(SPARE_DIR)/planted
	$(call level_script,prc_lane,tests/plant_spare_fault.tcl,FAULT_DIR=$(SPARE_DIR)/planted \
	  FAULT_STAGE=$(SPARE_FAULT_STAGE) FAULT_KIND=$(SPARE_FAULT),$(SPARE_DIR)/planted/plant.rpt)
	$(call check_layout,prc_lane,$(SPARE_DIR)/planted/$(SPARE_FAULT_STAGE).odb)

SPARE_MAP_EDIT_moved := !done && /^spare_.*_nand2_/ {$$3 = sprintf("%.3f", $$3 + 0.48); done = 1}
SPARE_MAP_EDIT_free := !done && /^spare_.*_nand2_/ && $$8 == "-" {$$8 = "planted"; done = 1}
SPARE_MAP_LEVEL := $(if $(filter moved,$(SPARE_MAP_FAULT)),prc_lane,prc_top)
SPARE_MAP_LAYOUT := $(if $(filter moved,$(SPARE_MAP_FAULT)),$(LANE_DIR),$(TOP_DIR))/final.odb

spare-map-fault: $(SPARE_MAP_LAYOUT) scripts/spare_map.tcl
	@test -n '$(SPARE_MAP_EDIT_$(SPARE_MAP_FAULT))' || { echo "SPARE_MAP_FAULT is moved or free"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	$(call spare_map,$(SPARE_MAP_LEVEL),$<,$(SPARE_DIR)/$(SPARE_MAP_LEVEL)_spares.tsv,write)
	awk -F '\t' -v OFS='\t' '$(SPARE_MAP_EDIT_$(SPARE_MAP_FAULT)) {print}' \
	  $(SPARE_DIR)/$(SPARE_MAP_LEVEL)_spares.tsv > $(SPARE_DIR)/fault_$(SPARE_MAP_FAULT).tsv
	$(call spare_map,$(SPARE_MAP_LEVEL),$<,$(SPARE_DIR)/fault_$(SPARE_MAP_FAULT).tsv,check)
