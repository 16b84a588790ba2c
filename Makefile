# view renderer: build, test and sign-off entry points
# Tool names and their own options live in tools/tools.mk; the layout stages in flow/flow.mk.

SHELL := /bin/bash
CONFIG := signoff/view_renderer.toml
SIGNOFF := signoff
PYTHON := python3

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include flow/eco.mk
include flow/crossing.mk
include tools/eco.mk
include flow/eco12.mk
include tools/eco12.mk
include flow/eco13.mk
include tools/eco13.mk
include flow/eco14.mk
include tools/eco14.mk
include flow/grade.mk
include tools/regport.mk
include tools/xprop_netlist.mk
include tools/checks.mk
include tools/proofs.mk
include scripts/checks.mk

.PHONY: all ci test model-test docs-check bench mutants coverage early signoff cases views views-1.0 views-1.1 \
  views-1.2 eco-model-test eco-bench eco-mutants checks-eco ci-checks ci-eco ci-layout \
  eco12-model-test eco12-bench eco12-mutants checks-eco12 ci-eco12 \
  eco13-model-test eco13-bench eco13-mutants checks-eco13 ci-eco13 views-1.3 \
  eco14-model-test eco14-bench eco14-mutants checks-eco14 ci-eco14 ci-grade

all: place

# reference model and its cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# documents parse without warnings
docs-check:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst tests/cases/README.rst; do \
	  [ -f $$file ] || continue; \
	  $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

# testbench runs through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6

# constraints and taps on the placed design
early: $(PNR_DIR)/4_place.def
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/4_place.def -j 6

# release 1.1: the patched copy's model tests, bench and mutants, from the ECO's configuration
ECO_CONFIG := signoff/view_renderer_eco.toml

eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6

# release 1.2: the same for its patched copy and configuration
ECO12_CONFIG := signoff/view_renderer_1_2.toml

eco12-model-test: $(ECO12_DESIGN)
	cd $(ECO12_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco12-bench: $(ECO12_DESIGN)
	$(SIGNOFF) run $(ECO12_CONFIG) --only lock,design,bench --out build/signoff/eco12_bench

eco12-mutants: $(ECO12_DESIGN)
	$(SIGNOFF) run $(ECO12_CONFIG) --only lock,design,bench,coverage,mutants -j 6

# release 1.3: the same for its patched copy and configuration
ECO13_CONFIG := signoff/view_renderer_1_3.toml

eco13-model-test: $(ECO13_DESIGN)
	cd $(ECO13_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco13-bench: $(ECO13_DESIGN)
	$(SIGNOFF) run $(ECO13_CONFIG) --only lock,design,bench --out build/signoff/eco13_bench

eco13-mutants: $(ECO13_DESIGN)
	$(SIGNOFF) run $(ECO13_CONFIG) --only lock,design,bench,coverage,mutants -j 6

# release 1.4: the same for its patched copy and configuration
ECO14_CONFIG := signoff/view_renderer_1_4.toml

eco14-model-test: $(ECO14_DESIGN)
	cd $(ECO14_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco14-bench: $(ECO14_DESIGN)
	$(SIGNOFF) run $(ECO14_CONFIG) --only lock,design,bench --out build/signoff/eco14_bench

eco14-mutants: $(ECO14_DESIGN)
	$(SIGNOFF) run $(ECO14_CONFIG) --only lock,design,bench,coverage,mutants -j 6

# CI runs seven lanes side by side: the short checks with the released bench, each ECO's patched copy,
# the released layout through placement, and the speed grade's bench, synthesis and placement. Each
# lane's output is printed when it ends.
ci:
	$(MAKE) --no-print-directory eco-source eco12-source eco13-source eco14-source grade-source
	$(MAKE) -j 7 --output-sync=target ci-checks ci-eco ci-eco12 ci-eco13 ci-eco14 ci-layout ci-grade
	@echo "CI PASS"

ci-checks:
	$(MAKE) model-test
	$(MAKE) docs-check
	$(MAKE) test-sram
	$(MAKE) check-latency
	$(MAKE) check-xprop
	$(MAKE) check-frame-abort FRAME_ABORT_RTL_LIST=$(RTL_LIST)
	$(MAKE) mutants

ci-eco:
	$(MAKE) eco-model-test
	$(MAKE) check-frame-end CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) check-frame-abort CHECKS_DIR=$(ECO_DIR)/checks FRAME_ABORT_RTL_LIST=$(ECO_RTL_LIST)
	$(MAKE) eco-mutants

ci-eco12:
	$(MAKE) eco12-model-test
	$(MAKE) check-frame-end CHECKS_DIR=$(ECO12_DIR)/checks FRAME_END_SOURCE=$(ECO12_SOURCE)
	$(MAKE) check-fifo CHECKS_DIR=$(ECO12_DIR)/checks
	$(MAKE) check-frame-abort CHECKS_DIR=$(ECO12_DIR)/checks FRAME_ABORT_RTL_LIST=$(ECO12_RTL_LIST)
	$(MAKE) eco12-mutants

ci-eco13:
	$(MAKE) eco13-model-test
	$(MAKE) check-frame-end CHECKS_DIR=$(ECO13_DIR)/checks FRAME_END_SOURCE=$(ECO13_SOURCE)
	$(MAKE) check-frame-abort CHECKS_DIR=$(ECO13_DIR)/checks FRAME_ABORT_RTL_LIST=$(ECO13_RTL_LIST)
	$(MAKE) eco13-mutants

ci-eco14:
	$(MAKE) eco14-model-test
	$(MAKE) check-frame-count CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) check-frame-count-probe CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) check-bench-grade CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) check-regport CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) check-frame-abort CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) check-frame-abort-probe CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) eco14-mutants

ci-grade:
	$(MAKE) grade-constraints-check
	$(MAKE) grade-bench
	$(MAKE) grade-place
	$(MAKE) grade-check-floorplan
	$(MAKE) grade-equiv-placed
	$(MAKE) grade-early

ci-layout:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-slvt CHECK_NETLIST=$(PNR_DIR)/placed.v
	$(MAKE) equiv-placed
	$(MAKE) early

test: ci

# Whole sign-off of the released layout, the four ECOs and the speed grade, the hand-off views and the
# project's own checks, in two streams, so that no more than two sign-off runs share the machine: each
# takes up to 12 GB, and three side by side ran it out of memory (run 71). Once the patched sources are
# built, the first stream builds the grade's layout and runs its sign-off, views and own checks (output in
# build/grade_signoff.log), then the sign-off of releases 1.2 and 1.1. The second builds the five releases'
# layouts and runs the sign-off of releases 1.4, 1.3 and 1.0, with the releases' views and own checks beside
# it (build/signoff_extras.log). Each sign-off run takes SIGNOFF_JOBS cores. SIGNOFF_FLAGS (--release for
# a release) applies to release 1.4 and the grade, which are signed off; releases 1.0 to 1.3 keep their
# listed errata open and run without it. Every step runs, the logs are printed at the end, and the target
# fails if one step failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) --no-print-directory eco-source eco12-source eco13-source eco14-source grade-source
	mkdir -p build
	status=0; rm -f build/layouts.status; date -u +"make signoff: started %H:%M:%S UTC"; \
	{ s=0; $(MAKE) --no-print-directory grade-signoff GRADE_SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	    GRADE_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > build/grade_signoff.log 2>&1 || s=1; \
	  echo $$s > build/grade_signoff.status; \
	  while [ ! -f build/layouts.status ]; do sleep 30; done; \
	  s=0; { $(SIGNOFF) run $(ECO12_CONFIG) -j $(SIGNOFF_JOBS) || s=1; \
	    $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) || s=1; } > build/signoff_b.log 2>&1; \
	  echo $$s > build/signoff_b.status; } & \
	$(MAKE) --no-print-directory final eco-final eco12-final eco13-final eco14-final || status=1; \
	echo $$status > build/layouts.status; \
	{ $(MAKE) --no-print-directory views-1.0 views-1.1 views-1.2 views-1.3 views \
	  checks checks-eco checks-eco12 checks-eco13 checks-eco14 -k > build/signoff_extras.log 2>&1; \
	  echo $$? > build/signoff_extras.status; } & \
	{ s=0; $(SIGNOFF) run $(ECO14_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || s=1; \
	  $(SIGNOFF) run $(ECO13_CONFIG) -j $(SIGNOFF_JOBS) || s=1; \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || s=1; echo $$s > build/signoff_a.status; } \
	  > build/signoff_a.log 2>&1; \
	wait; \
	for log in signoff_a signoff_b signoff_extras; do echo "== $$log"; cat build/$$log.log; done; \
	echo "== speed grade 1,188 MHz"; cat build/grade_signoff.log; \
	for s in signoff_a signoff_b signoff_extras grade_signoff; do \
	  [ "$$(cat build/$$s.status 2>/dev/null)" = 0 ] || { echo "make signoff: $$s failed"; status=1; }; done; \
	date -u +"make signoff: ended %H:%M:%S UTC"; \
	exit $$status

# hand-off views: release 1.4 from its ECO database into build/views, releases 1.3 to 1.1 into
# build/views_1_3 to build/views_1_1, and release 1.0 from the released database into build/views_1_0
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FUNC_SDC := $(ECO_DIR)/func.sdc
ECO12_FUNC_SDC := $(ECO12_DIR)/func.sdc
ECO13_FUNC_SDC := $(ECO13_DIR)/func.sdc
ECO14_FUNC_SDC := $(ECO14_DIR)/func.sdc

$(ECO_FUNC_SDC) $(ECO12_FUNC_SDC) $(ECO13_FUNC_SDC) $(ECO14_FUNC_SDC): constraints/view_renderer_func.sdc \
  constraints/view_renderer_eco_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

views: eco14-final $(ECO14_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-views VIEW_SOURCE=$(ECO14_FINAL_DIR) VIEWS_DIR=build/views SDC_func=$(ECO14_FUNC_SDC)

views-1.3: eco13-final $(ECO13_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-views VIEW_SOURCE=$(ECO13_FINAL_DIR) VIEWS_DIR=build/views_1_3 SDC_func=$(ECO13_FUNC_SDC)

views-1.2: eco12-final $(ECO12_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-views VIEW_SOURCE=$(ECO12_FINAL_DIR) VIEWS_DIR=build/views_1_2 SDC_func=$(ECO12_FUNC_SDC)

views-1.1: eco-final $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-views VIEW_SOURCE=$(ECO_FINAL_DIR) VIEWS_DIR=build/views_1_1 SDC_func=$(ECO_FUNC_SDC)

views-1.0: final
	$(MAKE) --no-print-directory handoff-views VIEWS_DIR=build/views_1_0

# the project's own checks on the ECO's database, with the patched RTL
checks-eco: eco-final $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_FINAL_DIR)/6_final.def CHECK_NETLIST=$(ECO_FINAL_DIR)/6_final.v \
	  CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt CHECK_SDC=$(ECO_FUNC_SDC) CHECKS_DIR=$(ECO_DIR)/checks \
	  LATENCY_RTL=$(ECO_SOURCE)/rtl XPROP_RTL_LIST=$(ECO_RTL_LIST)
	$(MAKE) --no-print-directory check-frame-end CHECKS_DIR=$(ECO_DIR)/checks

# the same on release 1.2's database, with its patched RTL
checks-eco12: eco12-final $(ECO12_FUNC_SDC)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO12_FINAL_DIR)/6_final.def \
	  CHECK_NETLIST=$(ECO12_FINAL_DIR)/6_final.v CHECK_CHAINS=$(ECO12_CHAINS) CHECK_SDC=$(ECO12_FUNC_SDC) \
	  CHECKS_DIR=$(ECO12_DIR)/checks LATENCY_RTL=$(ECO12_SOURCE)/rtl XPROP_RTL_LIST=$(ECO12_RTL_LIST)
	$(MAKE) --no-print-directory check-frame-end CHECKS_DIR=$(ECO12_DIR)/checks FRAME_END_SOURCE=$(ECO12_SOURCE)
	$(MAKE) --no-print-directory check-fifo CHECKS_DIR=$(ECO12_DIR)/checks

# the same on release 1.3's database, with its patched RTL and the four-state power-up runs on the ECO netlist
checks-eco13: eco13-final $(ECO13_FUNC_SDC)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO13_FINAL_DIR)/6_final.def \
	  CHECK_NETLIST=$(ECO13_FINAL_DIR)/6_final.v CHECK_CHAINS=$(ECO13_CHAINS) CHECK_SDC=$(ECO13_FUNC_SDC) \
	  CHECKS_DIR=$(ECO13_DIR)/checks LATENCY_RTL=$(ECO13_SOURCE)/rtl XPROP_RTL_LIST=$(ECO13_RTL_LIST)
	$(MAKE) --no-print-directory check-frame-end CHECKS_DIR=$(ECO13_DIR)/checks FRAME_END_SOURCE=$(ECO13_SOURCE)
	$(MAKE) --no-print-directory check-xprop-netlist XPROP_NETLIST=$(ECO13_FINAL_DIR)/6_final.v

# the same on release 1.4's database, with the frame count bench and its probe on release 1.3's module, the
# grade's bench run, the register port bench and the four-state power-up runs on the ECO netlist
checks-eco14: eco14-final $(ECO14_FUNC_SDC)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO14_FINAL_DIR)/6_final.def \
	  CHECK_NETLIST=$(ECO14_FINAL_DIR)/6_final.v CHECK_CHAINS=$(ECO14_CHAINS) CHECK_SDC=$(ECO14_FUNC_SDC) \
	  CHECKS_DIR=$(ECO14_DIR)/checks LATENCY_RTL=$(ECO14_SOURCE)/rtl XPROP_RTL_LIST=$(ECO14_RTL_LIST)
	$(MAKE) --no-print-directory check-frame-end CHECKS_DIR=$(ECO14_DIR)/checks FRAME_END_SOURCE=$(ECO14_SOURCE)
	$(MAKE) --no-print-directory check-frame-count CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) --no-print-directory check-frame-count-probe CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) --no-print-directory check-bench-grade CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) --no-print-directory check-regport CHECKS_DIR=$(ECO14_DIR)/checks
	$(MAKE) --no-print-directory check-xprop-netlist XPROP_NETLIST=$(ECO14_FINAL_DIR)/6_final.v
