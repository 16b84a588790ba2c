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

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_kit.tcl flow/pins.tcl flow/scan_swap.tcl
PDN_SCRIPTS := flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/read_kit.tcl flow/padding.tcl flow/scan_stitch.tcl

RUN_ENV := THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_COPY) DESIGN=$(DESIGN)

.PHONY: platform floorplan pdn place check-floorplan picture FORCE
FORCE:

# A stamp holds a hash of everything a stage reads and is rewritten only when that changes, so a
# stage reruns on new content and never on dates alone. Each stage also hashes the stamp of the
# stage before it.
# The new hash is written in a subshell, under the shell's process number, so that two makes that
# check the same stamp side by side never share a file.
define pnr_stamp
	@mkdir -p $(@D)
	@( $(1) ) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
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
	  --chains $(PNR_DIR)/scan_chains.txt --place $(PNR_DIR)/place/place.json --pins $(PNR_DIR)/floorplan/pins.json

# The back-end stages run on 8 threads. Each writes its database and DEF into its own folder.
BACKEND_THREADS := 8
LAYOUT_HOOKS ?=
BACKEND_ENV := THREADS=$(BACKEND_THREADS) PLATFORM_DIR=$(PLATFORM_COPY) DESIGN=$(DESIGN) HOOK_DIR=$(LAYOUT_HOOKS)
BACKEND_COMMON := flow/read_corners.tcl flow/reports.tcl flow/clock_nets.tcl flow/padding.tcl
HOOK_FILES = $(if $(LAYOUT_HOOKS),$(wildcard $(LAYOUT_HOOKS)/*.tcl))

# routed shapes against the manufacturability rules, appended to the stage's summary
RULE_CHECK = $(PYTHON) flow/check_rules.py --lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
  --rules $(PLATFORM_COPY)/rules/rules.json

define backend_run
	@mkdir -p $(2)
	$(BACKEND_ENV) STAGE_DIR=$(2) $(3) $(LAYOUT) -no_init -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -n 30 $(2)/$(notdir $(basename $(1))).log; exit 1; }
	@cat $(2)/summary.txt
endef

.PHONY: cts route eco clearance final

# clock trees
# Core skew at the registers must stay within 80 ps; the bound leaves room for routing.
CTS_MAX_SKEW := 50
# ps, below the 60 ps that sign-off allows at the typical corner: with 60 here the routed tree reached
# 64 ps at seven pins of the disparity word registers behind their clock gate
CTS_MAX_SLEW := 45
SETUP_MARGIN := 10
# hold repair aims this far past zero, for the step from estimated to extracted wires
HOLD_MARGIN := 5
CTS_VARS := CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_MAX_SLEW=$(CTS_MAX_SLEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
# the clock tree stage's script; the speed grade gives its own, which builds the designed core trunk
CTS_SCRIPT ?= flow/cts.tcl

cts: $(PNR_DIR)/cts/5_cts.odb

$(PNR_DIR)/cts/inputs.sha256: FORCE | $(PNR_DIR)/4_place.odb
	$(call pnr_stamp,cat $(PNR_DIR)/place/inputs.sha256; echo $(BACKEND_ENV) $(CTS_VARS); \
	  sha256sum $(CTS_SCRIPT) $(BACKEND_COMMON) $(HOOK_FILES) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER))

$(PNR_DIR)/cts/5_cts.odb: $(PNR_DIR)/cts/inputs.sha256
	rm -f $@
	$(call backend_run,$(CTS_SCRIPT),$(@D),PLACE_DB=$(PNR_DIR)/4_place.odb SDC_FILE=$(FLOW_SDC) $(CTS_VARS))

$(PNR_DIR)/cts/5_cts.def: $(PNR_DIR)/cts/5_cts.odb ;

# global and detailed routing, fill and the routed timing
# Detailed routing starts only if setup slack at global route, scan ports aside, is at least this.
ROUTE_MIN_SLACK := -20
ROUTE_VARS := SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_MIN_SLACK=$(ROUTE_MIN_SLACK)

route: $(PNR_DIR)/route/5_route.odb

$(PNR_DIR)/route/inputs.sha256: FORCE | $(PNR_DIR)/cts/5_cts.odb
	$(call pnr_stamp,cat $(PNR_DIR)/cts/inputs.sha256; echo $(ROUTE_VARS); \
	  sha256sum flow/route.tcl flow/check_rules.py)

$(PNR_DIR)/route/5_route.odb: $(PNR_DIR)/route/inputs.sha256
	rm -f $@
	$(call backend_run,flow/route.tcl,$(@D),CTS_DB=$(PNR_DIR)/cts/5_cts.odb SDC_FILE=$(FLOW_SDC) $(ROUTE_VARS))
	$(RULE_CHECK) --def $(@D)/5_route.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(PNR_DIR)/route/5_route.def: $(PNR_DIR)/route/5_route.odb ;

# repair of the last violations on the routed database, and fill again
# the ECO reads extracted wires, so its hold target may be closer to zero than the earlier stages'
ECO_HOLD_MARGIN ?= $(HOLD_MARGIN)
ECO_VARS := HOLD_MARGIN=$(ECO_HOLD_MARGIN)

eco: $(PNR_DIR)/eco/5_eco.odb

$(PNR_DIR)/eco/inputs.sha256: FORCE | $(PNR_DIR)/route/5_route.odb
	$(call pnr_stamp,cat $(PNR_DIR)/route/inputs.sha256; echo $(ECO_VARS); sha256sum flow/eco.tcl flow/check_rules.py)

$(PNR_DIR)/eco/5_eco.odb: $(PNR_DIR)/eco/inputs.sha256
	rm -f $@
	$(call backend_run,flow/eco.tcl,$(@D),ROUTE_DB=$(PNR_DIR)/route/5_route.odb SDC_FILE=$(FLOW_SDC) $(ECO_VARS))
	$(RULE_CHECK) --def $(@D)/5_eco.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(PNR_DIR)/eco/5_eco.def: $(PNR_DIR)/eco/5_eco.odb ;

# trunk clearance: the manufacturability report on the ECO's database lists every trunk shape too
# close to another, and the nets that can move are routed again around keep-outs
CLEAR_DIR := $(PNR_DIR)/clearance
# the database that the stage mends, without its suffix; a second pass may read the first one's
CLEAR_INPUT := $(PNR_DIR)/eco/5_eco
MANUFACTURABILITY = $(OPENROAD) -python -no_init -exit scripts/manufacturability.py

clearance: $(CLEAR_DIR)/5_clear.odb

$(CLEAR_DIR)/inputs.sha256: FORCE | $(CLEAR_INPUT).odb
	$(call pnr_stamp,cat $(dir $(CLEAR_INPUT))inputs.sha256; \
	  sha256sum flow/clearance.tcl flow/check_rules.py scripts/manufacturability.py scripts/layout_views.py design.json)

$(CLEAR_DIR)/5_clear.odb: $(CLEAR_DIR)/inputs.sha256
	rm -f $@ $(@D)/offenders.txt
	$(MANUFACTURABILITY) $(CLEAR_INPUT).def --platform $(PLATFORM_COPY) --design design.json \
	  --report $(@D)/before.rpt --offenders $(@D)/offenders.txt > $(@D)/before.log 2>&1; \
	  [ $$? -le 1 ] && [ -f $(@D)/offenders.txt ] || { tail -n 20 $(@D)/before.log; exit 1; }
	$(call backend_run,flow/clearance.tcl,$(@D),INPUT_DB=$(CLEAR_INPUT).odb OFFENDERS=$(@D)/offenders.txt \
	  SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_clear.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

# final views, the rule report, the GDS and the picture
FINAL_DIR := $(PNR_DIR)/final
PYTHON_EXE ?= python3
CELL_GDS := $(addprefix $(PLATFORM_COPY)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
GDS_LEFS := $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef fakeram_256x64.lef)

final: $(FINAL_DIR)/6_final.gds $(FINAL_DIR)/route.png

$(FINAL_DIR)/inputs.sha256: FORCE | $(CLEAR_DIR)/5_clear.odb
	$(call pnr_stamp,cat $(CLEAR_DIR)/inputs.sha256; sha256sum flow/finish.tcl flow/check_rules.py)

$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/finish.tcl,$(@D),ECO_DB=$(CLEAR_DIR)/5_clear.odb SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/6_final.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.v: $(FINAL_DIR)/6_final.odb ;

$(FINAL_DIR)/gds.sha256: FORCE | $(FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(FINAL_DIR)/inputs.sha256; sha256sum flow/merge_gds.py $(CELL_GDS))

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/6_final.def --tech $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --top $(DESIGN) --out $@ \
	  > $(FINAL_DIR)/merge.log 2>&1 || { tail -n 20 $(FINAL_DIR)/merge.log; exit 1; }
	@cat $(FINAL_DIR)/merge.log

$(FINAL_DIR)/image.sha256: FORCE | $(FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(FINAL_DIR)/inputs.sha256; sha256sum flow/draw_route.tcl)

$(FINAL_DIR)/route.png: $(FINAL_DIR)/image.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_COPY) DEF_FILE=$(FINAL_DIR)/6_final.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit flow/draw_route.tcl > $(FINAL_DIR)/draw.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/draw.log; exit 1; }

# the small picture that the README shows, committed in runs/
picture: $(FINAL_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_COPY) DEF_FILE=$(FINAL_DIR)/6_final.def IMAGE_FILE=runs/route.png \
	  IMAGE_WIDTH=640 $(OPENROAD) -no_init -exit flow/draw_route.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
