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
include tools/eco.mk
include tools/checks.mk
include tools/proofs.mk
include scripts/checks.mk

.PHONY: all ci test model-test docs-check bench mutants coverage early signoff cases views views-1.0 \
  eco-model-test eco-bench eco-mutants checks-eco ci-checks ci-eco ci-layout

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

# CI runs three lanes side by side: the short checks with the released bench, the ECO's patched copy,
# and the layout through placement. Each lane's output is printed when it ends.
ci:
	$(MAKE) -j 3 --output-sync=target ci-checks ci-eco ci-layout
	@echo "CI PASS"

ci-checks:
	$(MAKE) model-test
	$(MAKE) docs-check
	$(MAKE) test-sram
	$(MAKE) check-latency
	$(MAKE) check-xprop
	$(MAKE) mutants

ci-eco:
	$(MAKE) eco-model-test
	$(MAKE) check-frame-end CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) check-bench-grade CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) eco-mutants

ci-layout:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-slvt CHECK_NETLIST=$(PNR_DIR)/placed.v
	$(MAKE) equiv-placed
	$(MAKE) early

test: ci

# whole sign-off of the released layout and of the ECO on it, the hand-off views of both and the
# project's own checks on both; a release adds SIGNOFF_FLAGS=--release, which allows nothing open and
# holds the main figures to runs/signoff.csv, written by earlier whole runs with --record. The views
# and own checks run beside the two sign-off runs, with their output kept in build/signoff_extras.log
# and printed at the end. Every step runs, and the target fails if one of them failed.
SIGNOFF_FLAGS ?=
signoff: final eco-final
	status=0; \
	{ $(MAKE) --no-print-directory views-1.0 views checks checks-eco -k > build/signoff_extras.log 2>&1; \
	  echo $$? > build/signoff_extras.status; } & \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait; \
	cat build/signoff_extras.log; \
	[ "$$(cat build/signoff_extras.status)" = 0 ] || { echo "views or own checks failed"; status=1; }; \
	exit $$status

# hand-off views: release 1.1 from the ECO's database into build/views, release 1.0 from the released one
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FUNC_SDC := $(ECO_DIR)/func.sdc

$(ECO_FUNC_SDC): constraints/view_renderer_func.sdc constraints/view_renderer_eco_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

views: eco-final $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-views VIEW_SOURCE=$(ECO_FINAL_DIR) VIEWS_DIR=build/views SDC_func=$(ECO_FUNC_SDC)

views-1.0: final
	$(MAKE) --no-print-directory handoff-views VIEWS_DIR=build/views_1_0

# the project's own checks on the ECO's database, with the patched RTL
checks-eco: eco-final $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_FINAL_DIR)/6_final.def CHECK_NETLIST=$(ECO_FINAL_DIR)/6_final.v \
	  CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt CHECK_SDC=$(ECO_FUNC_SDC) CHECKS_DIR=$(ECO_DIR)/checks \
	  LATENCY_RTL=$(ECO_SOURCE)/rtl XPROP_RTL_LIST=$(ECO_RTL_LIST)
	$(MAKE) --no-print-directory check-frame-end CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) --no-print-directory check-bench-grade CHECKS_DIR=$(ECO_DIR)/checks
