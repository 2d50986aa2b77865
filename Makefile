SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_HOME ?= /opt/signoff

# speed grades
# One RTL, bench, set of constraints and flow build two grades. GRADE=170 (the default)
# is release 1.3's design in build/, with the configurations signoff/prc_lane.toml and
# prc_top.toml; GRADE=200 is the 200 MHz grade in build/g200/, with prc_lane_200.toml
# and prc_top_200.toml. The grade's period reaches the constraints and the flow as
# PRC_PERIOD, and the RTL and its synthesis as the define PRC_GRADE_200.
GRADE ?= 170
ifeq ($(GRADE),170)
GRADE_PERIOD := 5.882
GRADE_SUFFIX :=
GRADE_BUILD := build
else ifeq ($(GRADE),200)
GRADE_PERIOD := 5.0
GRADE_SUFFIX := _200
GRADE_BUILD := build/g200
else
$(error GRADE is 170 or 200)
endif
BUILD ?= $(GRADE_BUILD)
export PRC_GRADE := $(GRADE)
export PRC_PERIOD := $(GRADE_PERIOD)
GRADE_DEFINES := $(if $(filter 200,$(GRADE)),PRC_GRADE_200)
SIM_GRADE_FLAGS := $(addprefix -D,$(GRADE_DEFINES))
CONFIG_lane := signoff/prc_lane$(GRADE_SUFFIX).toml
CONFIG_top := signoff/prc_top$(GRADE_SUFFIX).toml
NAME_lane := prc_lane$(GRADE_SUFFIX)
NAME_top := prc_top$(GRADE_SUFFIX)

include tools/tools.mk
include tools/power.mk

# content sums
# A stage is redone when the sum of its inputs changes, not their dates. The sum file is
# rewritten only when its text changes, so make sees an old date otherwise.
define content_sum
	@mkdir -p $(dir $@)
	@{ echo "grade $(GRADE) period $(GRADE_PERIOD)"; sha256sum $(1); } > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FORCE:

# partition
LANE_DIR := $(BUILD)/prc_lane
SDC_prc_lane ?= constraints/prc_lane_func.sdc
RTL_prc_lane := rtl/prc_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/common/*.svh)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SETTINGS := flow/common.tcl flow/grade.tcl flow/ihp-sg13g2.tcl flow/prc_lane.cfg.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)

$(LANE_DIR)/%: LEVEL_DIR := $(LANE_DIR)

$(LANE_DIR)/synth.sum: FORCE
	$(call content_sum,$(RTL_prc_lane) $(SDC_prc_lane) tools/synth.tcl flow/grade.tcl flow/ihp-sg13g2.tcl flow/prc_lane.cfg.tcl)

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
	$(call content_sum,$< $(SDC_prc_lane) $(LANE_SETTINGS) flow/place_global.tcl flow/spares.tcl flow/scan_stitch.tcl)

$(LANE_DIR)/place_global.odb: $(LANE_DIR)/place_global.sum
	$(call layout,prc_lane,place_global)

$(LANE_DIR)/place.sum: $(LANE_DIR)/place_global.odb FORCE
	$(call content_sum,$< $(SDC_prc_lane) $(LANE_SETTINGS) flow/place.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.sum
	$(call layout,prc_lane,place)

$(LANE_DIR)/place.png: $(LANE_DIR)/place.odb flow/picture.tcl
	$(call picture,prc_lane,$(LANE_DIR)/place.def,$@)

.PHONY: synth-lane floorplan-lane pdn-lane place-global-lane place-lane picture-lane \
	check-floorplan-lane check-floorplan-lane-final equivalence-lane ci clean-lane

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
pdn-lane: $(LANE_DIR)/pdn.odb
place-global-lane: $(LANE_DIR)/place_global.odb
place-lane: $(LANE_DIR)/place.odb
picture-lane: $(LANE_DIR)/place.png

check-floorplan-lane: LEVEL_DIR := $(LANE_DIR)
check-floorplan-lane: $(LANE_DIR)/place.odb
	$(call check_layout,prc_lane,$<)

check-floorplan-lane-final: LEVEL_DIR := $(LANE_DIR)
check-floorplan-lane-final: $(LANE_DIR)/final.odb
	$(call check_layout,prc_lane,$<)

equivalence-lane: LEVEL_DIR := $(LANE_DIR)
equivalence-lane: $(LANE_DIR)/place.odb
	$(call equivalence,prc_lane)

clean-lane:
	rm -rf $(LANE_DIR)

# abstract views of the lane for the top
# The views come from the routed lane, timed with its own clock trees and its extracted
# wires at each corner's RC (maximum at slow, nominal at typical, minimum at fast), so
# their constraints mark the tree as built. LANE_VIEW_STAGE=place gives views of the
# placed lane with ideal clocks and estimated wires instead. The driving cells are left
# out, because the top drives these pins with its own cells.
LANE_VIEWS := $(LANE_DIR)/views
LANE_VIEW_STAGE ?= final
LANE_PLACED_VIEW_SDC := $(LANE_VIEWS)/prc_lane_views.sdc
LANE_FINAL_VIEW_SDC := $(LANE_VIEWS)/prc_lane_final_views.sdc
LANE_VIEW_SDC := $(if $(filter place,$(LANE_VIEW_STAGE)),$(LANE_PLACED_VIEW_SDC),$(LANE_FINAL_VIEW_SDC))

$(LANE_PLACED_VIEW_SDC): $(SDC_prc_lane)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(LANE_FINAL_VIEW_SDC): $(SDC_prc_lane)
	@mkdir -p $(dir $@)
	echo 'set ::clock_tree_built 1' > $@
	grep -v '^set_driving_cell' $< >> $@
	echo 'set_propagated_clock [all_clocks]' >> $@

LANE_VIEW_SPEFS := $(if $(filter final,$(LANE_VIEW_STAGE)),$(addprefix $(LANE_DIR)/,final_max.spef final.spef final_min.spef))
LANE_VIEW_SPEF_slow := $(if $(LANE_VIEW_SPEFS),$(LANE_DIR)/final_max.spef)
LANE_VIEW_SPEF_typ := $(if $(LANE_VIEW_SPEFS),$(LANE_DIR)/final.spef)
LANE_VIEW_SPEF_fast := $(if $(LANE_VIEW_SPEFS),$(LANE_DIR)/final_min.spef)

$(LANE_VIEWS)/views.sum: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(LANE_VIEW_SDC) $(LANE_VIEW_SPEFS) FORCE
	$(call content_sum,$< $(LANE_VIEW_SDC) $(LANE_VIEW_SPEFS) $(LANE_SETTINGS) flow/views.tcl)

$(LANE_VIEWS)/prc_lane_%.lib: $(LANE_VIEWS)/views.sum
	$(call timing_view,prc_lane,$*,$(LANE_VIEW_STAGE),$(LANE_VIEW_SDC),$(LANE_VIEW_SPEF_$*))

$(LANE_VIEWS)/prc_lane.lef: $(LANE_VIEWS)/prc_lane_slow.lib

views-lane: $(LANE_VIEWS)/prc_lane.lef $(LANE_VIEWS)/prc_lane_slow.lib \
	$(LANE_VIEWS)/prc_lane_typ.lib $(LANE_VIEWS)/prc_lane_fast.lib

# top level, with the lanes as hardened blocks
TOP_DIR := $(BUILD)/prc_top
SDC_prc_top ?= constraints/prc_top_func.sdc
RTL_prc_top := rtl/prc_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/common/*.svh)) rtl/lane/prc_lane.sv \
	$(sort $(wildcard rtl/top/*.sv))
TOP_SETTINGS := flow/common.tcl flow/grade.tcl flow/ihp-sg13g2.tcl flow/prc_top.cfg.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
TOP_BLOCK_VIEWS := $(LANE_VIEWS)/prc_lane.lef $(LANE_VIEWS)/prc_lane_slow.lib

$(TOP_DIR)/%: LEVEL_DIR := $(TOP_DIR)

$(TOP_DIR)/synth.sum: FORCE | $(LANE_VIEWS)/prc_lane.lef
	$(call content_sum,$(RTL_prc_top) $(SDC_prc_top) budgets/prc_lane$(GRADE_SUFFIX)_slow.lib tools/synth.tcl \
	  flow/grade.tcl flow/ihp-sg13g2.tcl flow/prc_top.cfg.tcl)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	$(call synthesize,prc_top)

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(TOP_BLOCK_VIEWS) FORCE
	$(call content_sum,$< $(TOP_BLOCK_VIEWS) $(SDC_prc_top) $(TOP_SETTINGS) flow/floorplan_top.tcl \
	  flow/macros_top.tcl flow/pins_top.tcl flow/regions_top.tcl flow/scan_swap.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call layout,prc_top,floorplan_top)

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/floorplan.odb FORCE
	$(call content_sum,$< $(TOP_SETTINGS) flow/pdn_top.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sum
	$(call layout,prc_top,pdn_top)

$(TOP_DIR)/place_global.sum: $(TOP_DIR)/pdn.odb FORCE
	$(call content_sum,$< $(SDC_prc_top) $(TOP_SETTINGS) flow/place_global.tcl flow/spares.tcl flow/scan_stitch.tcl)

$(TOP_DIR)/place_global.odb: $(TOP_DIR)/place_global.sum
	$(call layout,prc_top,place_global)

$(TOP_DIR)/place.sum: $(TOP_DIR)/place_global.odb FORCE
	$(call content_sum,$< $(SDC_prc_top) $(TOP_SETTINGS) flow/place.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sum
	$(call layout,prc_top,place)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/picture.tcl
	$(call picture,prc_top,$(TOP_DIR)/place.def,$@)

.PHONY: views-lane synth-top floorplan-top pdn-top place-global-top place-top picture-top \
	check-floorplan-top check-floorplan-top-final clean-top

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-global-top: $(TOP_DIR)/place_global.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/place.png

check-floorplan-top: LEVEL_DIR := $(TOP_DIR)
check-floorplan-top: $(TOP_DIR)/place.odb
	$(call check_layout,prc_top,$<)

check-floorplan-top-final: LEVEL_DIR := $(TOP_DIR)
check-floorplan-top-final: $(TOP_DIR)/final.odb
	$(call check_layout,prc_top,$<)

clean-top:
	rm -rf $(TOP_DIR)

# sign-off
# Each partial run gets a folder of its own, since a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test test-lane test-top mutants coverage early-lane early-top signoff-lane signoff-top ci

test: test-lane test-top

test-lane:
	$(SIGNOFF) run $(CONFIG_lane) --only lock,design,bench --out $(SIGNOFF_OUT)/$(NAME_lane).test

test-top:
	$(SIGNOFF) run $(CONFIG_top) --only lock,design,bench --out $(SIGNOFF_OUT)/$(NAME_top).test

mutants:
	$(SIGNOFF) run $(CONFIG_top) --only mutants --out $(SIGNOFF_OUT)/$(NAME_top).mutants

coverage:
	$(SIGNOFF) run $(CONFIG_top) --only coverage --out $(SIGNOFF_OUT)/$(NAME_top).coverage

early-lane: $(LANE_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG_lane) --early $(LANE_DIR)/place.def --out $(SIGNOFF_OUT)/$(NAME_lane).early

early-top: $(TOP_DIR)/synth.v views-lane
	$(SIGNOFF) run $(CONFIG_top) --early $(TOP_DIR)/synth.v --out $(SIGNOFF_OUT)/$(NAME_top).early

signoff-lane: final-lane
	$(SIGNOFF) run $(CONFIG_lane) --out $(SIGNOFF_OUT)/$(NAME_lane)

signoff-top:
	$(SIGNOFF) run $(CONFIG_top) --out $(SIGNOFF_OUT)/$(NAME_top)

# closure from an empty build folder
# Each level is built at the thread count that built its signed-off layout, since the
# layout repeats exactly only at the same count. The lane's sign-off runs beside the
# top's layout and the project's checks; the top's sign-off reads the lane's report, so
# it runs last. SIGNOFF_FLAGS=--release applies the release bars. Both grades are built,
# grade 200 in BUILD/g200; CLOSURE_GRADES=170 builds one. The two grades' top sign-offs
# run side by side, each beside its extra DRC rules and antenna check: with patience = 2
# in the top configurations, release 1.4's run passed so in 3 hours 4 minutes at a peak
# of 39,936 MiB of the machine's 48,330 MiB. TOPS_TOGETHER=0 runs them one after the
# other, about an hour and a half longer.
LANE_THREADS := 8
TOP_THREADS := 6
CHECK_THREADS := 2
SIGNOFF_FLAGS ?=
CLOSURE_GRADES ?= 170 200
TOPS_TOGETHER ?= 1

.PHONY: signoff release closure-grade

closure-grade:
	@test "$(GRADE)" = 170 || { echo "make signoff and make release build every grade: leave GRADE unset"; exit 1; }

signoff: closure-grade
	scripts/closure.sh $(BUILD) "$(SIGNOFF_FLAGS)" $(LANE_THREADS) $(TOP_THREADS) $(CHECK_THREADS) \
	  "$(CLOSURE_GRADES)" $(TOPS_TOGETHER)

release: closure-grade
	scripts/closure.sh $(BUILD) --release $(LANE_THREADS) $(TOP_THREADS) $(CHECK_THREADS) \
	  "$(CLOSURE_GRADES)" $(TOPS_TOGETHER)

# continuous integration
# make ci covers the 170 MHz grade; make ci-grade GRADE=200 the 200 MHz grade's RTL
# setting (design and bench checks), its lane through placement with the floorplan and
# scan check and equivalence, and its early constraint checks of both levels. The mutant
# and coverage runs are not repeated for the grade.
ci: STRICT := 1
ci: test mutants coverage place-lane check-floorplan-lane equivalence-lane early-lane early-top

ci-grade: STRICT := 1
ci-grade: test place-lane check-floorplan-lane equivalence-lane early-lane early-top

.PHONY: ci-grade

# pictures in the documents, scaled down from the routed layouts' pictures
doc-images: $(LANE_DIR)/final.png $(TOP_DIR)/final.png
	magick $(LANE_DIR)/final.png -resize 300x -colors 64 PNG8:doc/images/prc_lane$(GRADE_SUFFIX)_final.png
	magick $(TOP_DIR)/final.png -resize 760x -colors 64 PNG8:doc/images/prc_top$(GRADE_SUFFIX)_final.png

.PHONY: doc-images

include flow/backend.mk
include tests/tests.mk
include tests/spares.mk
include tests/antenna.mk
include tests/mutants.mk
include tests/divider.mk
include tests/power.mk
include flow/backend_top.mk
include tests/functional_paths.mk
include flow/clock_pairs.mk
include doc/doc.mk
include flow/handoff.mk
