SHELL := /bin/bash
THREADS ?= 4
BUILD ?= build
SIGNOFF_HOME ?= /opt/signoff

include tools/tools.mk

# content sums
# A stage is redone when the sum of its inputs changes, not their dates. The sum file is
# rewritten only when its text changes, so make sees an old date otherwise.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# partition
LANE_DIR := $(BUILD)/prc_lane
SDC_prc_lane ?= constraints/prc_lane_func.sdc
RTL_prc_lane := rtl/prc_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/common/*.svh)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SETTINGS := flow/common.tcl flow/ihp-sg13g2.tcl flow/prc_lane.cfg.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)

$(LANE_DIR)/%: LEVEL_DIR := $(LANE_DIR)

$(LANE_DIR)/synth.sum: FORCE
	$(call content_sum,$(RTL_prc_lane) $(SDC_prc_lane) tools/synth.tcl flow/ihp-sg13g2.tcl)

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sum
	$(call synthesize,prc_lane)

$(LANE_DIR)/floorplan.sum: $(LANE_DIR)/synth.v FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(LANE_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(call layout,prc_lane,floorplan)

$(LANE_DIR)/pdn.sum: $(LANE_DIR)/floorplan.odb FORCE
	$(call content_sum,$< $(LANE_SETTINGS) flow/pdn.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/pdn.sum
	$(call layout,prc_lane,pdn)

$(LANE_DIR)/place_global.sum: $(LANE_DIR)/pdn.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(LANE_SETTINGS) flow/place_global.tcl flow/scan_stitch.tcl)

$(LANE_DIR)/place_global.odb: $(LANE_DIR)/place_global.sum
	$(call layout,prc_lane,place_global)

$(LANE_DIR)/place.sum: $(LANE_DIR)/place_global.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(LANE_SETTINGS) flow/place.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.sum
	$(call layout,prc_lane,place)

$(LANE_DIR)/place.png: $(LANE_DIR)/place.odb flow/picture.tcl
	$(call picture,prc_lane,$(LANE_DIR)/place.def,$@)

.PHONY: synth-lane floorplan-lane pdn-lane place-global-lane place-lane picture-lane \
	check-floorplan-lane eqcheck-lane ci clean-lane

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
pdn-lane: $(LANE_DIR)/pdn.odb
place-global-lane: $(LANE_DIR)/place_global.odb
place-lane: $(LANE_DIR)/place.odb
picture-lane: $(LANE_DIR)/place.png

check-floorplan-lane: LEVEL_DIR := $(LANE_DIR)
check-floorplan-lane: $(LANE_DIR)/place.odb
	$(call check_layout,prc_lane,$<)

eqcheck-lane: LEVEL_DIR := $(LANE_DIR)
eqcheck-lane: $(LANE_DIR)/place.odb
	$(call equivalence,prc_lane)

clean-lane:
	rm -rf $(LANE_DIR)

# continuous integration
ci: STRICT := 1
ci: place-lane check-floorplan-lane eqcheck-lane
