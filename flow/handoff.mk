# hand-off views of both levels
# Every view comes from the level's final database and its files. The nominal SPEF is
# the final one, and the max and min SPEF are its scaled copies at the extraction
# corners, which the project's own timing reads too. The timing models take max RC at
# the slow corner, nominal at typical and min at the fast corner, as sign-off does. The
# spare map lists every spare cell of the final database with its place, clock and use.
HANDOFF := $(BUILD)/handoff

# the layout that each level hands off
# HANDOFF_SOURCE_prc_top names another folder for a top changed in metal after its
# layout, and HANDOFF_SPARES_USED_prc_top the change's list of used spares.
HANDOFF_SOURCE_prc_lane := $(BUILD)/prc_lane
HANDOFF_SOURCE_prc_top ?= $(BUILD)/prc_top
HANDOFF_SPARES_USED_prc_top ?=
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := prc_lane prc_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_slow := max
HANDOFF_SPEF_typ := nom
HANDOFF_SPEF_fast := min
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# modes and corners that the read-back times
# Every model, SPEF and mode is read at least once. Shift mode is read at the fast
# corner, where its hold paths are shortest.
HANDOFF_READBACKS := func-slow func-typ func-fast shift-fast

# timing models of the top, without the ports' driving cells
TOP_FINAL_VIEW_SDC := $(TOP_DIR)/views/prc_top_final_views.sdc
HANDOFF_VIEW_SDC_prc_lane := $(LANE_FINAL_VIEW_SDC)
HANDOFF_VIEW_SDC_prc_top := $(TOP_FINAL_VIEW_SDC)
HANDOFF_SETTINGS_prc_lane := $(LANE_SETTINGS)
HANDOFF_SETTINGS_prc_top := $(TOP_SETTINGS)

$(TOP_FINAL_VIEW_SDC): $(SDC_prc_top)
	@mkdir -p $(dir $@)
	echo 'set ::clock_tree_built 1' > $@
	grep -v '^set_driving_cell' $< >> $@
	echo 'set_propagated_clock [all_clocks]' >> $@

# one session of the router on level $(1) at corner $(2), with the SPEF $(3), the
# constraints $(4) and, for a mode's constraints, the mode $(5); the layout in folder $(6)
# and the output folder $(7) replace the hand-off's own
define handoff_session
	mkdir -p $(or $(7),$(HANDOFF_WORK)/$(1))/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_RESULTS=$(or $(6),$(HANDOFF_SOURCE_$(1))) FLOW_THREADS=$(THREADS) \
	HANDOFF_DIR=$(or $(7),$(HANDOFF)/$(1)) HANDOFF_ROOT=$(HANDOFF) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(3) \
	HANDOFF_SDC=$(4) $(if $(5),HANDOFF_MODE=$(5)) $(PNR_TOOL) $(PNR_FLAGS) \
	-log $(or $(7),$(HANDOFF_WORK)/$(1))/logs/handoff_$(or $(5),$(2)).log flow/handoff.tcl > /dev/null
endef

# spare map $(3) of level $(1), written from the layout $(2) with the used spares of the
# list $(5), or read back against it when $(4) is check
define spare_map
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) CHECK_LAYOUT=$(2) SPARE_MAP=$(3) SPARE_MAP_MODE=$(4) SPARE_USED=$(5) \
	  $(PNR_TOOL) $(PNR_FLAGS) scripts/spare_map.tcl 2>&1 | grep -E '^(INFO|PASS|FAIL|spare map)'; exit $${PIPESTATUS[0]}
endef

# the released abstract and models of a level handed off from another layout
# They are written from the released database by the same sessions into the work folder.
# The read-back requires the abstract to be the same, and lists what changed in the
# models at each corner in LEVEL_liberty_changes.txt.
HANDOFF_RELEASE_prc_lane := $(LANE_DIR)
HANDOFF_RELEASE_prc_top := $(TOP_DIR)
HANDOFF_RELEASED := $(HANDOFF_WORK)/released
HANDOFF_FINAL_SPEF_slow := final_max.spef
HANDOFF_FINAL_SPEF_typ := final.spef
HANDOFF_FINAL_SPEF_fast := final_min.spef

# read-back of level $(1) from the hand-off folder $(2) into the folder $(3), against the
# release's views in folder $(4), if given
# KLayout reads the abstract and layout. OpenSTA reads the netlist with each timing model,
# SPEF and mode's constraints, and a warning in its log counts as a failure. The spare map
# is held to the final database again, with every spare in place, on its clock and wired
# as free or used as the map says.
define readback
	rm -rf $(3) && mkdir -p $(3)
	$(PYTHON_EXE) scripts/handoff_readback.py $(HANDOFF_TECH_LEF) $(2)/$(1) $(1) \
	  $(if $(filter prc_top,$(1)),prc_lane) $(if $(4),--released $(4) --changes $(2)/$(1)/$(1)_liberty_changes.txt) \
	  > $(3)/layout.log 2>&1; \
	  status=$$?; grep -E '^(INFO|PASS|FAIL)' $(3)/layout.log || tail -5 $(3)/layout.log; exit $$status
	for run in $(HANDOFF_READBACKS); do \
	  mode=$${run%-*}; corner=$${run#*-}; log=$(3)/$$run.log; \
	  FLOW_LEVEL=$(1) HANDOFF_ROOT=$(2) READBACK_CORNER=$$corner READBACK_MODE=$$mode \
	    sta -no_splash -exit scripts/handoff_readback.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(INFO|PASS|FAIL)' $$log || tail -5 $$log; \
	  if grep -E '^(Warning|Error)' $$log; then status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) CHECK_LAYOUT=$(HANDOFF_SOURCE_$(1))/final.odb SPARE_MAP=$(2)/$(1)/$(1)_spares.tsv \
	  SPARE_MAP_MODE=check $(PNR_TOOL) $(PNR_FLAGS) scripts/spare_map.tcl > $(3)/spares.log 2>&1; \
	  status=$$?; grep -E '^(INFO|PASS|FAIL|spare map)' $(3)/spares.log || tail -5 $(3)/spares.log; exit $$status
endef

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_nom.spef: $(HANDOFF_SOURCE_$(1))/final.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_max.spef $(HANDOFF)/$(1)/$(1)_min.spef: $(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE_$(1))/final_%.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_slow.lib $(HANDOFF)/$(1)/$(1)_typ.lib $(HANDOFF)/$(1)/$(1)_fast.lib: \
  $(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF)/$(1)/$(1)_max.spef \
  $(HANDOFF)/$(1)/$(1)_nom.spef $(HANDOFF)/$(1)/$(1)_min.spef $(HANDOFF_VIEW_SDC_$(1)) \
  $(HANDOFF_SETTINGS_$(1)) flow/handoff.tcl
	$$(call handoff_session,$(1),$$*,$(HANDOFF)/$(1)/$(1)_$$(HANDOFF_SPEF_$$*).spef,$(HANDOFF_VIEW_SDC_$(1)))

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/$(1)_slow.lib

$(HANDOFF)/$(1)/$(1)_spares.tsv: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SPARES_USED_$(1)) $(HANDOFF_SETTINGS_$(1)) \
  scripts/spare_map.tcl
	@mkdir -p $$(dir $$@)
	$$(call spare_map,$(1),$$<,$$@,write,$(HANDOFF_SPARES_USED_$(1)))

$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc: $(HANDOFF)/$(1)/$(1)_%.sdc: \
  constraints/$(1)_%.sdc $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF)/$(1)/$(1)_max.spef \
  $(HANDOFF_SETTINGS_$(1)) flow/handoff.tcl
	$$(call handoff_session,$(1),slow,$(HANDOFF)/$(1)/$(1)_max.spef,$$<,$$*)

HANDOFF_FILES_$(1) := $(1).gds $(1).lef $(1).v $(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1)_nom.spef $(1)_max.spef $(1)_min.spef $(1)_func.sdc $(1)_shift.sdc $(1)_spares.tsv
HANDOFF_LISTED_$(1) := $$(HANDOFF_FILES_$(1))
HANDOFF_COMPARED_$(1) :=

ifneq ($(HANDOFF_SOURCE_$(1)),$(HANDOFF_RELEASE_$(1)))
HANDOFF_COMPARED_$(1) := $(HANDOFF_RELEASED)/$(1)
HANDOFF_LISTED_$(1) += $(1)_liberty_changes.txt

$(HANDOFF_RELEASED)/$(1)/$(1)_slow.lib $(HANDOFF_RELEASED)/$(1)/$(1)_typ.lib $(HANDOFF_RELEASED)/$(1)/$(1)_fast.lib: \
  $(HANDOFF_RELEASED)/$(1)/$(1)_%.lib: $(HANDOFF_RELEASE_$(1))/final.odb \
  $(addprefix $(HANDOFF_RELEASE_$(1))/,final.spef final_max.spef final_min.spef) $(HANDOFF_VIEW_SDC_$(1)) \
  $(HANDOFF_SETTINGS_$(1)) flow/handoff.tcl
	$$(call handoff_session,$(1),$$*,$(HANDOFF_RELEASE_$(1))/$$(HANDOFF_FINAL_SPEF_$$*),$(HANDOFF_VIEW_SDC_$(1)),,$(HANDOFF_RELEASE_$(1)),$(HANDOFF_RELEASED)/$(1))

$(HANDOFF_RELEASED)/$(1)/$(1).lef: $(HANDOFF_RELEASED)/$(1)/$(1)_slow.lib
endif

$(HANDOFF_WORK)/$(1)/readback.ok: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_FILES_$(1))) \
  $$(addprefix $$(HANDOFF_COMPARED_$(1))/$(1),$$(if $$(HANDOFF_COMPARED_$(1)),.lef _slow.lib _typ.lib _fast.lib)) \
  scripts/handoff_readback.py scripts/handoff_readback.tcl scripts/spare_map.tcl
	$$(call readback,$(1),$(HANDOFF),$(HANDOFF_WORK)/$(1)/readback,$$(HANDOFF_COMPARED_$(1)))
	touch $$@

$(HANDOFF)/$(1)/MANIFEST.txt: $(HANDOFF_WORK)/$(1)/readback.ok
	cd $(HANDOFF)/$(1) && for file in $$(HANDOFF_LISTED_$(1)); do \
	  echo "$$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1)"; \
	done > MANIFEST.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top's models hold the lane as its own hand-off model of each corner.
$(addprefix $(HANDOFF)/prc_top/prc_top_,slow.lib typ.lib fast.lib func.sdc shift.sdc) \
  $(addprefix $(HANDOFF_RELEASED)/prc_top/prc_top_,slow.lib typ.lib fast.lib): \
  $(addprefix $(HANDOFF)/prc_lane/prc_lane_,slow.lib typ.lib fast.lib)

.PHONY: handoff handoff-grade handoff-fault

# make handoff writes the views of both grades, the 200 MHz grade's from BUILD/g200;
# make handoff GRADE=200 (or handoff-grade) those of one grade.
handoff-grade: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)

handoff: handoff-grade
ifeq ($(GRADE),170)
	$(MAKE) --no-print-directory GRADE=200 BUILD=$(BUILD)/g200 handoff-grade
endif

# read-back of a damaged view
# The lane's views are copied with the slow model cut to half its length. The target
# must fail.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_WORK)/prc_lane/readback.ok
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/prc_lane
	cp $(addprefix $(HANDOFF)/prc_lane/,$(HANDOFF_FILES_prc_lane)) $(HANDOFF_FAULT)/prc_lane/
	truncate -s $$(( $$(stat -c %s $(HANDOFF)/prc_lane/prc_lane_slow.lib) / 2 )) \
	  $(HANDOFF_FAULT)/prc_lane/prc_lane_slow.lib
	$(call readback,prc_lane,$(HANDOFF_FAULT),$(HANDOFF_FAULT)/readback)
