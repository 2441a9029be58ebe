# Kanawha-LDC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

CONFIG := signoff/kanawha_ldc.toml
JOBS ?= 8
# Give SIGNOFF_FLAGS=--record on the run whose figures runs/signoff.csv keeps
SIGNOFF_FLAGS ?=

.PHONY: help test model-test cases bench function early signoff

help:
	@echo "make test        CI: model tests, bench, ECO 1 bench, flow through placement, early sign-off, floorplan check"
	@echo "make bench       signoff lock, design and bench on the RTL"
	@echo "make eco1-bench  signoff lock, design and bench on the RTL with the ECO 1 patches"
	@echo "make function    bench, coverage and mutants"
	@echo "make place       synthesis, floorplan, power grid and placement"
	@echo "make signoff     the whole flow to GDS and ECO 1, the full sign-off runs and the own checks"
	@echo "make handoff     the views for chip integration, built from the final layout and read back"

# Reference model
model-test:
	python3 -m pytest -q tests

# Regenerate the committed test cases
cases:
	python3 model/make_cases.py

# RTL bench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Constraints and taps on the global placement that CI builds
early: flow-ci
	signoff run $(CONFIG) --early build/flow/kanawha_ldc/global_place.odb -j $(JOBS) --out build/signoff/early

-include flow.mk
-include checks.mk
-include handoff.mk
-include picture.mk
-include mutants.mk
-include eco.mk
-include eco/eco1.mk

# Full sign-off: layout from a clean checkout, the sign-off command, then the own checks;
# then the ECO 1 stage, and the same on whatever layout it left
signoff: signoff-layout power-sources
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanawha_ldc || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco1-final || { echo "signoff: the ECO 1 stage failed"; status=1; }; \
	if [ -f $(ECO1_FLOW_BUILD)/final.odb ]; then \
	  signoff run $(ECO1_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanawha_ldc_eco1 || status=1; \
	  $(MAKE) eco1-own-checks || status=1; \
	else \
	  echo "signoff: no ECO 1 layout in $(ECO1_FLOW_BUILD)"; status=1; \
	fi; \
	exit $$status

test: model-test function eco1-bench clock-gate test-power-rules flow-ci early reset-x test-reset-x test-vt-mix test-strap-occupancy test-clock-gate-netlist
