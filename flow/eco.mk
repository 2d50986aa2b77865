# functional ECO on the routed top
# The patches in eco/ are applied to a copy of rtl/, model/ and tb/, which is
# synthesized with the released settings. Its changed registers are proved against the
# released netlist. ECO_METHOD=spares (the default) makes the change in metal alone with
# the spare pool of the released database in ECO_RELEASE; ECO_METHOD=cones copies the
# cones of the changed registers into it as new cells. ECO_RELEASE stays as it is.
# ECO_SOURCE names another patched copy to use instead.
include tools/eco.mk

ECO_DIR := $(BUILD)/eco
ECO_RELEASE ?= $(TOP_DIR)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := $(ECO_DIR)/src
ECO_SOURCE ?= $(ECO_COPY)
ECO_COMPARE := $(ECO_DIR)/compare
ECO_SETTINGS = flow/common.tcl flow/ihp-sg13g2.tcl flow/prc_top.cfg.tcl flow/backend.tcl flow/eco_common.tcl \
	$(SDC_prc_top) $(SDC_SHIFT_prc_top) tools/tools.mk tools/eco.mk

.PHONY: eco-src eco-synth eco-compare eco-patch eco-equivalence

# patched copy
$(ECO_DIR)/src.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.svh model/* tb/*)) $(ECO_PATCHES))

$(ECO_COPY)/applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl model tb $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_COPY)/applied

# synthesis of the copy
ECO_SOURCE_READY := $(if $(filter $(ECO_COPY),$(ECO_SOURCE)),$(ECO_COPY)/applied)

$(ECO_DIR)/synth.sum: $(ECO_SOURCE_READY) FORCE
	$(call content_sum,$(sort $(shell find $(ECO_SOURCE)/rtl -name '*.sv' -o -name '*.svh')) \
	  $(SDC_prc_top) $(LANE_VIEWS)/prc_lane_slow.lib tools/eco_synth.tcl flow/ihp-sg13g2.tcl flow/prc_top.cfg.tcl)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sum
	$(call eco_synthesize)

eco-synth: $(ECO_DIR)/synth.v

# changed registers and new registers against the released netlist
$(ECO_COMPARE)/changes.txt: $(ECO_DIR)/synth.v $(ECO_RELEASE)/synth.v tools/eco_cut.tcl tools/eco_changes.tcl \
  tools/eco_compare_job.tcl
	$(call eco_compare,$(ECO_RELEASE)/synth.v)

eco-compare: $(ECO_COMPARE)/changes.txt

# the patched and placed database
$(ECO_DIR)/cones.txt: $(ECO_COMPARE)/changes.txt tools/eco_cones.tcl
	$(call eco_cones)

ECO_METHOD ?= spares

ifeq ($(ECO_METHOD),spares)
$(ECO_DIR)/eco.sum: $(ECO_RELEASE)/final.odb FORCE
	$(call content_sum,$(ECO_RELEASE)/final.odb $(TOP_CORNER_VIEWS) $(ECO_SETTINGS) flow/eco_spares.tcl)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	$(call eco_spares_layout)
else
$(ECO_DIR)/eco.sum: $(ECO_DIR)/cones.txt $(ECO_RELEASE)/final.odb FORCE
	$(call content_sum,$< $(ECO_RELEASE)/final.odb $(ECO_RELEASE)/final.spef $(TOP_CORNER_VIEWS) \
	  $(ECO_SETTINGS) flow/eco_patch.tcl)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	$(call eco_layout)
endif

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/spares_used.tsv $(ECO_DIR)/spare_registers.txt: \
  $(ECO_DIR)/eco.odb

eco-patch: $(ECO_DIR)/eco.odb

# equivalence of the patched database with the patched RTL
eco-equivalence: $(ECO_DIR)/eco.odb
	$(call eco_equivalence,$(ECO_DIR)/eco.odb)

# project checks on the patched database
# The chain lengths come from the patch's own report of the top's chains, with the
# lane's from its stitching report, so the scan shift holds the netlist to the chains
# that the patch says it built.
ECO_LANE_NETLIST ?= $(LANE_DIR)/final.v

.PHONY: eco-check-floorplan eco-scan-shift

eco-check-floorplan: $(ECO_DIR)/eco.odb
	$(call check_layout,prc_top,$<)

# The spare flops are stitched already, so a change by spares keeps the released chains,
# which the patch step checks.
ECO_CHAIN_LOG := $(if $(filter spares,$(ECO_METHOD)),$(ECO_RELEASE)/logs/place_global.log,$(ECO_DIR)/logs/eco_patch.log)

$(ECO_DIR)/chains.txt: $(ECO_DIR)/eco.odb tests/scan_lengths.tcl
	tclsh tests/scan_lengths.tcl $@ $(ECO_CHAIN_LOG) $(LANE_DIR)/logs/place_global.log 4

eco-scan-shift: $(ECO_DIR)/eco.odb $(ECO_DIR)/chains.txt
	printf '%s\n' -DFUNCTIONAL -Itests $(ECO_DIR)/eco.v $(ECO_LANE_NETLIST) $(SIM_TWO_PORT) $(SIM_ONE_PORT) \
	  $(SIM_CELLS) tests/scan_shift_top_tb.sv > $(ECO_DIR)/scan_top.f
	$(call simulate,scan_shift_top_tb,$(ECO_DIR)/scan_top.f,$(ECO_DIR)/logs/scan_top.log,+chain_file=$(ECO_DIR)/chains.txt)
