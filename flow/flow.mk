DESIGN ?= view_renderer
NETLIST ?= build/synth/$(DESIGN).v
FLOW_SDC ?= constraints/view_renderer_flow.sdc
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
ASAP7_KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY ?= build/platform
PNR_DIR ?= build/pnr
PLACED_NETLIST ?= $(PNR_DIR)/placed.v
OPENROAD ?= openroad
PYTHON ?= python3

# one thread count for every run, so that runs repeat exactly
THREADS := 4

# floorplan
CELL_GROWTH ?= 1.30
CORE_UTILIZATION := 0.50
CORE_ASPECT := 1.6
MACRO_HALO := 2
MACRO_CHANNEL := 20
CHANNEL_MOUTH := 10

# placement
PLACE_DENSITY ?= 0.55

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_kit.tcl flow/pin_sides.tcl flow/scan_swap.tcl
PDN_SCRIPTS := flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/read_kit.tcl flow/padding.tcl flow/pin_sides.tcl flow/scan_stitch.tcl

RUN_ENV := THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_COPY) DESIGN=$(DESIGN)

.PHONY: platform floorplan pdn place check-floorplan FORCE
FORCE:

# A stamp holds a hash of everything a stage reads and is rewritten only when that changes, so a
# stage reruns on new content and never on dates alone. Each stage also hashes the stamp of the
# stage before it.
define pnr_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define pnr_run
	@mkdir -p $(2)
	$(RUN_ENV) STAGE_DIR=$(2) $(3) $(LAYOUT) -no_init -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -n 30 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

# run-time copy of the kit with the manufacturability rules
platform: $(PLATFORM_COPY)/rules/rules.tcl

$(PNR_DIR)/platform/inputs.sha256: FORCE
	$(call pnr_stamp,sha256sum flow/apply_rules.py; cd $(ASAP7_KIT) && find . -type f | LC_ALL=C sort | xargs sha256sum)

$(PLATFORM_COPY)/rules/rules.tcl: $(PNR_DIR)/platform/inputs.sha256
	$(PYTHON) flow/apply_rules.py --kit $(ASAP7_KIT) --out $(PLATFORM_COPY)

# floorplan, macros, pins, taps, reserved tracks and scan flops
floorplan: $(PNR_DIR)/floorplan/1_floorplan.odb

FLOORPLAN_VARS := CELL_GROWTH=$(CELL_GROWTH) CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
  MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL) CHANNEL_MOUTH=$(CHANNEL_MOUTH)

$(PNR_DIR)/floorplan/inputs.sha256: FORCE $(NETLIST) | $(PLATFORM_COPY)/rules/rules.tcl
	$(call pnr_stamp,$(LAYOUT) -version; echo $(RUN_ENV) $(FLOORPLAN_VARS); \
	  cat $(PNR_DIR)/platform/inputs.sha256; sha256sum $(FLOORPLAN_SCRIPTS) $(NETLIST))

$(PNR_DIR)/floorplan/1_floorplan.odb: $(PNR_DIR)/floorplan/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/floorplan.tcl,$(@D),NETLIST=$(NETLIST) $(FLOORPLAN_VARS))
	@grep -h "^core \|^synthesized \|^scan swap" $(@D)/floorplan.log

# power grid
pdn: $(PNR_DIR)/pdn/2_pdn.odb

$(PNR_DIR)/pdn/inputs.sha256: FORCE | $(PNR_DIR)/floorplan/1_floorplan.odb
	$(call pnr_stamp,cat $(PNR_DIR)/floorplan/inputs.sha256; sha256sum $(PDN_SCRIPTS))

$(PNR_DIR)/pdn/2_pdn.odb: $(PNR_DIR)/pdn/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/pdn.tcl,$(@D),FLOORPLAN_DB=$(PNR_DIR)/floorplan/1_floorplan.odb)
	@grep -h "via stacks\|PSM-0040" $(@D)/pdn.log

# placement, scan stitch, repair and the timing at the slow corner
place: $(PNR_DIR)/4_place.odb $(PNR_DIR)/place.png

$(PNR_DIR)/place/inputs.sha256: FORCE | $(PNR_DIR)/pdn/2_pdn.odb
	$(call pnr_stamp,cat $(PNR_DIR)/pdn/inputs.sha256; echo PLACE_DENSITY=$(PLACE_DENSITY); \
	  sha256sum $(PLACE_SCRIPTS) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER))

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/place/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/place.tcl,$(PNR_DIR)/place,RESULTS_DIR=$(PNR_DIR) \
	  PDN_DB=$(PNR_DIR)/pdn/2_pdn.odb SDC_FILE=$(FLOW_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	  SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt PLACED_NETLIST=$(PLACED_NETLIST))
	@head -n 3 $(PNR_DIR)/place/timing.rpt; grep -h "^scan stitch" $(PNR_DIR)/place/place.log

$(PNR_DIR)/4_place.def $(PNR_DIR)/scan_chains.txt $(PLACED_NETLIST): $(PNR_DIR)/4_place.odb ;

$(PNR_DIR)/place/image.sha256: FORCE | $(PNR_DIR)/4_place.odb
	$(call pnr_stamp,cat $(PNR_DIR)/place/inputs.sha256; sha256sum flow/draw.tcl)

$(PNR_DIR)/place.png: $(PNR_DIR)/place/image.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_COPY) DEF_FILE=$(PNR_DIR)/4_place.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit flow/draw.tcl > $(PNR_DIR)/place/draw.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/place/draw.log; exit 1; }

# the placed design against the floorplan and scan targets
check-floorplan: $(PNR_DIR)/4_place.odb
	$(OPENROAD) -python -no_init scripts/check_floorplan.py --platform $(PLATFORM_COPY) \
	  --def $(PNR_DIR)/4_place.def --floorplan $(PNR_DIR)/floorplan/floorplan.json \
	  --chains $(PNR_DIR)/scan_chains.txt --place $(PNR_DIR)/place/place.json
