# defaults for a run without flow/flow.mk
PNR_DIR ?= build/pnr
PLATFORM_COPY ?= build/platform
PYTHON_EXE ?= python3

PICTURE_DEF ?= $(PNR_DIR)/final/6_final.def
PICTURE_FLOORPLAN ?= $(PNR_DIR)/floorplan/floorplan.json
PICTURE_CLOCK_NETS ?= $(PNR_DIR)/final/clock_nets.txt
PICTURE_DIR ?= runs

.PHONY: pictures

# placement and clock trunk pictures of the routed block, committed in runs/
pictures: $(PICTURE_DEF)
	$(PYTHON_EXE) flow/pictures.py --def $(PICTURE_DEF) --floorplan $(PICTURE_FLOORPLAN) \
	  --clock-nets $(PICTURE_CLOCK_NETS) $(addprefix --lef ,$(wildcard $(PLATFORM_COPY)/lef/fakeram*.lef)) \
	  --placement $(PICTURE_DIR)/placement.png --clock-trunk $(PICTURE_DIR)/clock_trunk.png
