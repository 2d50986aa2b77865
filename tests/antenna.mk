# antennas across the lanes' edges, on the top's GDS with the lanes in it
# The kit's deck credits a net whose driver only a higher metal joins, and sign-off reads
# the lanes as black boxes, so a copy of the deck that counts only an antenna diode of
# more than 0.16 um2 as protection runs on the whole GDS. The copy is made at run time.
# KLayout takes a relative report path from the input's folder, so both paths are absolute.
ANTENNA_DIR := $(OWN_DIR)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(TOP_DIR)/final.gds
ANTENNA_TOPCELL ?= prc_top

.PHONY: antenna-top

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@

antenna-top: $(ANTENNA_DIR)/strict.drc $(ANTENNA_GDS)
	rm -f $(ANTENNA_DIR)/$(ANTENNA_TOPCELL).lyrdb
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOPCELL) \
	  -rd report=$(abspath $(ANTENNA_DIR)/$(ANTENNA_TOPCELL).lyrdb) > $(ANTENNA_DIR)/$(ANTENNA_TOPCELL).log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/$(ANTENNA_TOPCELL).lyrdb

# The fault run must fail: a gate on 400 um of Metal1 with no diode.
.PHONY: antenna-fault

antenna-fault: $(ANTENNA_DIR)/strict.drc tests/cases/antenna_fault.py
	$(PYTHON_EXE) tests/cases/antenna_fault.py $(ANTENNA_DIR)/antenna_fault.gds
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_DIR)/antenna_fault.gds) -rd topcell=antenna_fault \
	  -rd report=$(abspath $(ANTENNA_DIR)/antenna_fault.lyrdb) > $(ANTENNA_DIR)/antenna_fault.log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/antenna_fault.lyrdb
