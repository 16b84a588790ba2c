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
include tools/checks.mk
include scripts/checks.mk

.PHONY: all ci test model-test docs-check bench mutants coverage early signoff cases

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

ci:
	$(MAKE) model-test
	$(MAKE) docs-check
	$(MAKE) test-sram
	$(MAKE) check-latency
	$(MAKE) check-xprop
	$(MAKE) mutants
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-slvt CHECK_NETLIST=$(PNR_DIR)/placed.v
	$(MAKE) equiv-placed
	$(MAKE) early
	@echo "CI PASS"

test: ci

# whole sign-off of the routed design, the hand-off views and the project's own checks; a release
# adds SIGNOFF_FLAGS=--release, which allows nothing open and holds the main figures to
# runs/signoff.csv, written by an earlier whole run with --record
SIGNOFF_FLAGS ?=
signoff: final
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) views
	$(MAKE) checks
