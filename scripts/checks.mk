# inputs, to be overridden for another stage (CHECK_DEF=build/pnr/4_place.def for the placed design)

CHECKS_DIR ?= build/checks
CHECK_DEF ?= $(PNR_DIR)/final/6_final.def
CHECK_NETLIST ?= $(PNR_DIR)/final/6_final.v
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECK_SDC ?= constraints/view_renderer_func.sdc
MANUFACTURABILITY_REPORT ?= $(CHECKS_DIR)/manufacturability.rpt

# limits of the specification that sign-off does not hold
CORE_SKEW_MAX_PS := 80
GATHER_LATENCY_MAX_CYCLES := 12
SHIFT_PERIOD_NS := 10

# core period of the 1,188 MHz speed grade, eight times the video reference
GRADE_CORE_PERIOD_NS := 0.84175

# input FIFO bench: the release 1.2 and release 1.1 copies, both core periods, and the seed that CI repeats
FIFO_RTL_1_2 ?= build/eco12/src/rtl
FIFO_RTL_1_1 ?= $(ECO_SOURCE)/rtl
FIFO_CORE_PERIODS_NS := 0.962 $(GRADE_CORE_PERIOD_NS)
FIFO_SEED ?= 1
FIFO_CASES ?= 3000

# register port bench: the copies of releases 1.4 and 1.3, which must pass, release 1.2's, which is run for its
# figures, both core periods, the seeds that CI repeats, the power-ups from random start values and the seed of the
# fault copies
REGPORT_RTL_1_4 ?= build/eco14/src/rtl
REGPORT_RTL_1_3 ?= build/eco13/src/rtl
REGPORT_RTL_1_2 ?= build/eco12/src/rtl
REGPORT_CORE_PERIODS_NS := 0.962 $(GRADE_CORE_PERIOD_NS)
REGPORT_SEEDS ?= 1 2
REGPORT_CASES ?= 3000
REGPORT_START_STATES ?= 16
REGPORT_START_CASES ?= 20
REGPORT_FAULT_SEED ?= 1

# FRAME_COUNT bench: the crossing that must pass, the one that must fail (release 1.3's, whose reads can decode a
# mixture of old and new Gray bits after a core reset), both core periods, the seed that CI repeats, the phase step of
# the changing core edge against reg_clk, and the aperture and chance of a late first synchronizer stage. The limit is
# counted in reg_clk edges from that core edge to the first read of the new count. Five edges are the worst case of the
# agreeing crossing: an edge that the change misses, two synchronizer stages, the agreement and the read.
FRAME_COUNT_RTL ?= build/eco14/src/rtl
FRAME_COUNT_PROBE_RTL ?= build/eco13/src/rtl
FRAME_COUNT_CORE_PERIODS_NS := 0.962 $(GRADE_CORE_PERIOD_NS)
FRAME_COUNT_SEED ?= 1
FRAME_COUNT_STEP_PS ?= 50
FRAME_COUNT_APERTURE_PS ?= 30
FRAME_COUNT_LATE_PERCENT ?= 50
FRAME_COUNT_MAX_EDGES := 5

# frame abort bench: the RTL of a file list (release 1.4's copy unless given), the color entries on which the aborted
# frame starts, both core periods, the case whose frame 0 every complete frame must show, and the fault that the probe
# puts into a copy of release 1.4's RTL, which must fail the bench
FRAME_ABORT_RTL_LIST ?= $(ECO14_RTL_LIST)
FRAME_ABORT_ENTRIES := 1 2
FRAME_ABORT_CORE_PERIODS_NS := 0.962 $(GRADE_CORE_PERIOD_NS)
FRAME_ABORT_CASE := tests/cases/short_frame
FRAME_ABORT_FAULT := tests/mutants/frame_first_entry.patch
FRAME_ABORT_FAULT_SOURCE ?= $(ECO14_SOURCE)

LEAF_CLOCK_LAYERS := M2-M5

OPENROAD_BANNER := ^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components

CHECK_TARGETS := check-utilization check-skew check-slvt check-latency check-manufacturability \
  check-manufacturability-probes check-scan check-xprop

.PHONY: checks check-utilization check-skew check-slvt check-manufacturability check-manufacturability-probes

# every check runs, and the list of those that failed ends the output
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_TARGETS)"

check-utilization:
	$(OPENROAD) -python -no_init -exit scripts/utilization.py $(CHECK_DEF) --platform $(PLATFORM_COPY) \
	  --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) 2>&1 | grep -v "$(OPENROAD_BANNER)"; \
	  exit $${PIPESTATUS[0]}

check-skew:
	@mkdir -p $(CHECKS_DIR)/skew
	DEF_FILE=$(CHECK_DEF) PLATFORM_DIR=$(PLATFORM_COPY) SDC_FILE=$(CHECK_SDC) MAX_SKEW_PS=$(CORE_SKEW_MAX_PS) \
	  WORK_DIR=$(CHECKS_DIR)/skew $(OPENROAD) -no_init -exit scripts/clock_skew.tcl > $(CHECKS_DIR)/skew/skew.log 2>&1; \
	  status=$$?; grep -h "^read \|^SS\|^FF\|tree:\|^FIGURE\|^MISS\|^PASS\|^FAIL\|^clock skew\|Error" $(CHECKS_DIR)/skew/skew.log; \
	  exit $$status

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(CHECK_NETLIST) --top $(TOP) --max-percent $(SLVT_MAX_PERCENT)

check-manufacturability:
	@mkdir -p $(dir $(MANUFACTURABILITY_REPORT))
	$(OPENROAD) -python -no_init -exit scripts/manufacturability.py $(CHECK_DEF) --platform $(PLATFORM_COPY) \
	  --design design.json --leaf-layers $(LEAF_CLOCK_LAYERS) --report $(MANUFACTURABILITY_REPORT) 2>&1 | grep -v "$(OPENROAD_BANNER)"; \
	  exit $${PIPESTATUS[0]}

# the report itself, seen to fail on two bad copies of the layout: a trunk wire moved onto the stock
# track beside a reserved one, and a signal wire moved onto a reserved track
check-manufacturability-probes:
	$(PYTHON) scripts/manufacturability_probes.py --def $(CHECK_DEF) --work $(CHECKS_DIR)/probes \
	  --check "$(OPENROAD) -python -no_init -exit scripts/manufacturability.py {def_file} --platform $(PLATFORM_COPY) \
	  --design design.json --leaf-layers $(LEAF_CLOCK_LAYERS) --report {report}"
