# pin maps of the routed levels
# The first line of each map names its DEF under build/, wherever BUILD points.
PYTHON_EXE ?= python3
PIN_MAPS := doc/pin_map_top.rst doc/pin_map_lane.rst

doc/pin_map_top.rst: $(TOP_DIR)/final.def scripts/pin_map.py
	$(PYTHON_EXE) scripts/pin_map.py $< $@ --label $(patsubst $(BUILD)/%,build/%,$<)

doc/pin_map_lane.rst: $(LANE_DIR)/final.def scripts/pin_map.py
	$(PYTHON_EXE) scripts/pin_map.py $< $@ --label $(patsubst $(BUILD)/%,build/%,$<)

pin-map: $(PIN_MAPS)

.PHONY: pin-map
