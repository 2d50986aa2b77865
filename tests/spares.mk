# spare pool
# The floorplan and scan check holds the pool of every placed and final layout, and the
# hand-off writes each level's spare map and reads it back. Both -fault targets plant a
# fault in the lane and must fail. check-spares-fault moves one spare's input off its
# tie in a copy of the placed database, whose check passes otherwise (SPARE_FAULT=removed
# deletes the spare instead, SPARE_FAULT_STAGE=final takes the routed lane), and
# spare-map-fault reads back the final lane's map with one spare moved by a site (0.48 um).
SPARE_DIR := $(OWN_DIR)/spares
SPARE_FAULT ?= input
SPARE_FAULT_STAGE ?= place

.PHONY: check-spares-fault spare-map-fault

check-spares-fault: LEVEL_DIR := $(LANE_DIR)
check-spares-fault: $(LANE_DIR)/$(SPARE_FAULT_STAGE).odb tests/plant_spare_fault.tcl
	rm -rf $(SPARE_DIR)/planted && mkdir -p $(SPARE_DIR)/planted
	$(call level_script,prc_lane,tests/plant_spare_fault.tcl,FAULT_DIR=$(SPARE_DIR)/planted \
	  FAULT_STAGE=$(SPARE_FAULT_STAGE) FAULT_KIND=$(SPARE_FAULT),$(SPARE_DIR)/planted/plant.rpt)
	$(call check_layout,prc_lane,$(SPARE_DIR)/planted/$(SPARE_FAULT_STAGE).odb)

spare-map-fault: $(LANE_DIR)/final.odb scripts/spare_map.tcl
	@mkdir -p $(SPARE_DIR)
	$(call spare_map,prc_lane,$<,$(SPARE_DIR)/prc_lane_spares.tsv,write)
	awk -F '\t' -v OFS='\t' '!moved && /^spare_.*_nand2_/ {$$3 = sprintf("%.3f", $$3 + 0.48); moved = 1} {print}' \
	  $(SPARE_DIR)/prc_lane_spares.tsv > $(SPARE_DIR)/moved_spares.tsv
	$(call spare_map,prc_lane,$<,$(SPARE_DIR)/moved_spares.tsv,check)
