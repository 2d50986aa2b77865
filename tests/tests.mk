# own checks: reset in four states, latency, scan shift
OWN_DIR := $(BUILD)/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog

SIM_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_TWO_PORT := $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_ONE_PORT := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL := rtl/prc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))

# file list $(1) of the whole design from RTL folder $(2), with bench $(3)
define rtl_list
	mkdir -p $(dir $(1))
	printf '%s\n' -DFUNCTIONAL $(SIM_GRADE_FLAGS) -I$(2)/common $(patsubst rtl/%,$(2)/%,$(SIM_RTL)) \
	  $(SIM_TWO_PORT) $(SIM_ONE_PORT) $(SIM_CELLS) $(3) > $(1)
endef

# copy of the RTL in folder $(1) with patch $(2) applied
define planted_rtl
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	patch -s -p1 -d $(1) < $(2)
endef

.PHONY: xcheck xcheck-fault latency latency-fault

xcheck:
	$(call rtl_list,$(OWN_DIR)/xcheck.f,rtl,tests/xcheck_tb.sv)
	$(call simulate,xcheck_tb,$(OWN_DIR)/xcheck.f,$(OWN_DIR)/xcheck.log)

xcheck-fault:
	$(call planted_rtl,$(OWN_DIR)/xcheck_fault,tests/cases/xcheck_gather_no_reset.patch)
	$(call rtl_list,$(OWN_DIR)/xcheck_fault.f,$(OWN_DIR)/xcheck_fault/rtl,tests/xcheck_tb.sv)
	$(call simulate,xcheck_tb,$(OWN_DIR)/xcheck_fault.f,$(OWN_DIR)/xcheck_fault.log)

latency:
	$(call rtl_list,$(OWN_DIR)/latency.f,rtl,tests/latency_tb.sv)
	$(call simulate,latency_tb,$(OWN_DIR)/latency.f,$(OWN_DIR)/latency.log)

latency-fault:
	$(call planted_rtl,$(OWN_DIR)/latency_fault,tests/cases/latency_gather_extra_stage.patch)
	$(call rtl_list,$(OWN_DIR)/latency_fault.f,$(OWN_DIR)/latency_fault/rtl,tests/latency_tb.sv)
	$(call simulate,latency_tb,$(OWN_DIR)/latency_fault.f,$(OWN_DIR)/latency_fault.log)

# scan shift on the netlists
# Chain lengths come from the stitching report in the global placement log, so the
# netlist is held to the chains that the flow says it built. SCAN_LANE_STAGE=final and
# SCAN_TOP_STAGE=final take the routed levels. The -fault targets run a planted fault and
# must fail.
SCAN_LANE_STAGE ?= place
SCAN_TOP_STAGE ?= place
SCAN_LANE_NETLIST := $(LANE_DIR)/$(SCAN_LANE_STAGE).v
SCAN_TOP_NETLIST := $(TOP_DIR)/$(SCAN_TOP_STAGE).v
SCAN_BROKEN_PINS ?= 100 900

.PHONY: scan-shift-lane scan-shift-lane-fault scan-shift-top scan-shift-top-fault

$(OWN_DIR)/lane_chains.txt: $(LANE_DIR)/place_global.odb tests/scan_lengths.tcl
	@mkdir -p $(dir $@)
	tclsh tests/scan_lengths.tcl $@ $(LANE_DIR)/logs/place_global.log

$(OWN_DIR)/top_chains.txt: $(TOP_DIR)/place_global.odb $(LANE_DIR)/place_global.odb tests/scan_lengths.tcl
	@mkdir -p $(dir $@)
	tclsh tests/scan_lengths.tcl $@ $(TOP_DIR)/logs/place_global.log $(LANE_DIR)/logs/place_global.log 4

scan-shift-lane: $(LANE_DIR)/$(SCAN_LANE_STAGE).odb $(OWN_DIR)/lane_chains.txt
	printf '%s\n' -DFUNCTIONAL -Itests $(SCAN_LANE_NETLIST) $(SIM_TWO_PORT) $(SIM_CELLS) \
	  tests/scan_shift_lane_tb.sv > $(OWN_DIR)/scan_lane.f
	$(call simulate,scan_shift_lane_tb,$(OWN_DIR)/scan_lane.f,$(OWN_DIR)/scan_lane.log,+chain_file=$(OWN_DIR)/lane_chains.txt)

scan-shift-lane-fault: $(LANE_DIR)/$(SCAN_LANE_STAGE).odb $(OWN_DIR)/lane_chains.txt
	tclsh tests/break_scan_link.tcl $(SCAN_LANE_NETLIST) $(OWN_DIR)/prc_lane_broken.v $(SCAN_BROKEN_PINS)
	printf '%s\n' -DFUNCTIONAL -Itests $(OWN_DIR)/prc_lane_broken.v $(SIM_TWO_PORT) $(SIM_CELLS) \
	  tests/scan_shift_lane_tb.sv > $(OWN_DIR)/scan_lane_fault.f
	$(call simulate,scan_shift_lane_tb,$(OWN_DIR)/scan_lane_fault.f,$(OWN_DIR)/scan_lane_fault.log,+chain_file=$(OWN_DIR)/lane_chains.txt)

scan-shift-top: $(TOP_DIR)/$(SCAN_TOP_STAGE).odb $(LANE_DIR)/$(SCAN_LANE_STAGE).odb $(OWN_DIR)/top_chains.txt
	printf '%s\n' -DFUNCTIONAL -Itests $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SIM_TWO_PORT) $(SIM_ONE_PORT) \
	  $(SIM_CELLS) tests/scan_shift_top_tb.sv > $(OWN_DIR)/scan_top.f
	$(call simulate,scan_shift_top_tb,$(OWN_DIR)/scan_top.f,$(OWN_DIR)/scan_top.log,+chain_file=$(OWN_DIR)/top_chains.txt)

scan-shift-top-fault: $(TOP_DIR)/$(SCAN_TOP_STAGE).odb $(LANE_DIR)/$(SCAN_LANE_STAGE).odb $(OWN_DIR)/top_chains.txt
	tclsh tests/break_scan_link.tcl $(SCAN_TOP_NETLIST) $(OWN_DIR)/prc_top_broken.v $(SCAN_BROKEN_PINS)
	printf '%s\n' -DFUNCTIONAL -Itests $(OWN_DIR)/prc_top_broken.v $(SCAN_LANE_NETLIST) $(SIM_TWO_PORT) \
	  $(SIM_ONE_PORT) $(SIM_CELLS) tests/scan_shift_top_tb.sv > $(OWN_DIR)/scan_top_fault.f
	$(call simulate,scan_shift_top_tb,$(OWN_DIR)/scan_top_fault.f,$(OWN_DIR)/scan_top_fault.log,+chain_file=$(OWN_DIR)/top_chains.txt)

# release 1.4's synthesized lane netlists
# The lane's RTL, constraints and synthesis are release 1.4's, so both grades' synthesized
# lane netlists equal release 1.4's byte for byte. The fault run must fail: it holds the
# 200 MHz grade's netlist to the 170 MHz grade's sum.
.PHONY: release14-identity release14-identity-fault

IDENTITY_GRADES ?= 170 200

release14-identity:
	@test "$(GRADE)" = 170 || { echo "release14-identity runs from the 170 MHz grade's build folder"; exit 1; }
	{ $(if $(filter 170,$(IDENTITY_GRADES)),grep -v g200/ tests/release14/identity.sha256;) \
	  $(if $(filter 200,$(IDENTITY_GRADES)),grep g200/ tests/release14/identity.sha256;) } | \
	  grep ' prc_lane/\| g200/prc_lane/' | (cd $(BUILD) && sha256sum -c -)

release14-identity-fault:
	grep -v g200/ $(CURDIR)/tests/release14/identity.sha256 | grep ' prc_lane/' | (cd $(BUILD)/g200 && sha256sum -c -)

# release 1.5's lane layouts
# The lane's sources are release 1.5's, so both grades' final lane GDS equal release
# 1.5's byte for byte. The fault run must fail: it holds the 200 MHz grade's GDS to the
# 170 MHz grade's sum.
.PHONY: release15-identity release15-identity-fault

release15-identity:
	@test "$(GRADE)" = 170 || { echo "release15-identity runs from the 170 MHz grade's build folder"; exit 1; }
	{ $(if $(filter 170,$(IDENTITY_GRADES)),grep -v g200/ tests/release15/identity.sha256;) \
	  $(if $(filter 200,$(IDENTITY_GRADES)),grep g200/ tests/release15/identity.sha256;) } | \
	  grep ' prc_lane/\| g200/prc_lane/' | (cd $(BUILD) && sha256sum -c -)

release15-identity-fault:
	grep -v g200/ $(CURDIR)/tests/release15/identity.sha256 | grep ' prc_lane/' | (cd $(BUILD)/g200 && sha256sum -c -)
