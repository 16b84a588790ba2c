# speed grade 1,188 MHz: release 1.4's function implemented anew at 841.75 ps, in the same outline
# and pins, with its own build folder. Every stage is the released flow's, run with the grade's
# source, constraints and folders; the clock tree stage is the grade's own, which builds the
# designed core trunk. `make grade-TARGET` runs TARGET of the released flow for the grade, for
# example grade-synth, grade-place, grade-check-floorplan, grade-equiv-placed or grade-final.
GRADE_DIR := build/grade
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_RTL_LIST := $(GRADE_DIR)/files.f
GRADE_FLOW_SDC := constraints/view_renderer_1188_flow.sdc
GRADE_FUNC_SDC := constraints/view_renderer_1188_func.sdc
GRADE_CONFIG := signoff/view_renderer_1188.toml
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_FINAL_DIR := $(GRADE_PNR_DIR)/final
GRADE_CHAINS := $(GRADE_PNR_DIR)/scan_chains.txt

# The ECO's hold repair pads every end under its target. At the released 5 ps it added 1,330 hold
# buffers for 35 ends that missed, which took the grade over its area cap, so it aims at 1 ps on the
# extracted wires.
GRADE_VARS := SYNTH_DIR=$(GRADE_SYNTH_DIR) PNR_DIR=$(GRADE_PNR_DIR) RTL_LIST=$(GRADE_RTL_LIST) \
  FLOW_SDC=$(GRADE_FLOW_SDC) PLATFORM_COPY=$(GRADE_DIR)/platform NETLIST=$(GRADE_SYNTH_DIR)/$(DESIGN).v \
  PLACED_NETLIST=$(GRADE_PNR_DIR)/placed.v CTS_SCRIPT=flow/grade_cts.tcl ECO_HOLD_MARGIN=1 \
  CLEAR_DIR=$(GRADE_PNR_DIR)/clearance3 CLEAR_INPUT=$(GRADE_PNR_DIR)/clearance2/5_clear

.PHONY: grade-source grade-constraints-check grade-bench grade-early grade-final

# description and file list: release 1.4's patched copy at the grade's period
grade-source: $(GRADE_DESIGN)

$(GRADE_DIR)/source.sha256: FORCE | $(ECO14_DESIGN)
	$(call pnr_stamp,sha256sum scripts/grade_source.py $(GRADE_FUNC_SDC) $(ECO14_DESIGN) $(ECO14_RTL_LIST))

$(GRADE_DESIGN): $(GRADE_DIR)/source.sha256
	$(PYTHON) scripts/grade_source.py --release $(ECO14_DIR) --sdc $(GRADE_FUNC_SDC) --out $(GRADE_DIR)

$(GRADE_RTL_LIST): $(GRADE_DESIGN) ;

# the committed grade constraints equal what their generator writes from the released ones
grade-constraints-check:
	$(PYTHON) scripts/grade_constraints.py --check constraints

# the released flow's targets for the grade
grade-%: $(GRADE_DESIGN) FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The clearance stage runs three times, and every make of the grade but the first two passes' reads
# the third. Each pass moves the tree cell nearest each trunk piece that the manufacturability
# report finds off M6 and M7 and routes its nets again, and the routes of those nets can leave a
# new piece beside another pin. In the layout of release 1.4's source the three passes moved tree
# cells for seven, three and three such nets, and the report on the third pass's layout is clean;
# a pass with nothing to mend changes nothing.
GRADE_CLEAR_FIRST := CLEAR_DIR=$(GRADE_PNR_DIR)/clearance CLEAR_INPUT=$(GRADE_PNR_DIR)/eco/5_eco
GRADE_CLEAR_SECOND := CLEAR_DIR=$(GRADE_PNR_DIR)/clearance2 CLEAR_INPUT=$(GRADE_PNR_DIR)/clearance/5_clear

grade-final: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_CLEAR_FIRST) clearance
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_CLEAR_SECOND) clearance
	$(MAKE) --no-print-directory $(GRADE_VARS) final

# the bench through the sign-off command, and the early check on the placed design
grade-bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_DIR)/signoff_bench

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PNR_DIR)/4_place.def -j 6 --out $(GRADE_DIR)/signoff_early

# functional constraints of the hand-off and own checks: the grade's, with release 1.1's addition
GRADE_SDC := $(GRADE_DIR)/func.sdc

$(GRADE_SDC): $(GRADE_FUNC_SDC) constraints/view_renderer_eco_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

.PHONY: grade-views grade-checks grade-signoff

# hand-off views of the grade's routed database
grade-views: $(GRADE_DESIGN) $(GRADE_SDC)
	$(MAKE) --no-print-directory $(GRADE_VARS) handoff-views VIEWS_DIR=$(GRADE_DIR)/views SDC_func=$(GRADE_SDC)

# the project's own checks on the grade's layout and source, the register port bench and the four-state
# power-up runs on the grade's routed netlist among them
grade-checks: $(GRADE_DESIGN) $(GRADE_SDC)
	$(MAKE) --no-print-directory $(GRADE_VARS) checks CHECK_SDC=$(GRADE_SDC) CHECKS_DIR=$(GRADE_DIR)/checks \
	  LATENCY_RTL=$(ECO14_SOURCE)/rtl XPROP_RTL_LIST=$(GRADE_RTL_LIST)
	$(MAKE) --no-print-directory check-regport CHECKS_DIR=$(GRADE_DIR)/checks
	$(MAKE) --no-print-directory check-xprop-netlist XPROP_NETLIST=$(GRADE_FINAL_DIR)/6_final.v

# layout, sign-off, views and own checks of the grade; make signoff runs it beside the releases. The
# views and own checks run beside the sign-off run, which reads the same database.
GRADE_SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_JOBS ?= 6
grade-signoff: $(GRADE_DESIGN) $(GRADE_SDC)
	$(MAKE) --no-print-directory grade-final
	status=0; \
	{ s=0; $(MAKE) --no-print-directory grade-views || s=1; \
	  $(MAKE) --no-print-directory grade-checks || s=1; echo $$s > $(GRADE_DIR)/extras.status; } \
	  > $(GRADE_DIR)/extras.log 2>&1 & \
	$(SIGNOFF) run $(GRADE_CONFIG) $(GRADE_SIGNOFF_FLAGS) -j $(GRADE_SIGNOFF_JOBS) || status=1; \
	wait; cat $(GRADE_DIR)/extras.log; \
	[ "$$(cat $(GRADE_DIR)/extras.status 2>/dev/null)" = 0 ] || { echo "grade views or own checks failed"; status=1; }; \
	exit $$status

# pictures of the grade's routed layout and core clock trunk, committed in runs/grade_1188/
GRADE_PICTURES := runs/grade_1188

.PHONY: grade-pictures
grade-pictures: $(GRADE_FINAL_DIR)/6_final.def
	mkdir -p $(GRADE_PICTURES)
	$(MAKE) --no-print-directory $(GRADE_VARS) pictures PICTURE_DIR=$(GRADE_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(GRADE_DIR)/platform DEF_FILE=$(GRADE_FINAL_DIR)/6_final.def \
	  IMAGE_FILE=$(GRADE_PICTURES)/route.png IMAGE_WIDTH=640 $(OPENROAD) -no_init -exit flow/draw_route.tcl \
	  > $(GRADE_FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(GRADE_FINAL_DIR)/picture.log; exit 1; }

# arrivals of core_clk at each level of the designed trunk and at the registers, at SS and FF, with
# the final layout's extracted wires; the figures of the specification's section on the trunk
.PHONY: grade-trunk-report
grade-trunk-report: $(GRADE_DESIGN) $(GRADE_SDC)
	@[ -f $(GRADE_FINAL_DIR)/6_final.odb ] || { echo "grade-trunk-report: run make grade-final first"; exit 1; }
	$(call pnr_run,flow/trunk_arrivals.tcl,$(GRADE_DIR)/trunk_report,PLATFORM_DIR=$(GRADE_DIR)/platform \
	  FINAL_DB=$(GRADE_FINAL_DIR)/6_final.odb SPEF_FILE=$(GRADE_FINAL_DIR)/6_final.spef SDC_FILE=$(GRADE_SDC))
	cat $(GRADE_DIR)/trunk_report/trunk_arrivals.rpt
