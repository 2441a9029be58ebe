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
	@echo "make test        CI: model tests, bench, flow through placement, early sign-off, floorplan check"
	@echo "make bench       signoff lock, design and bench on the RTL"
	@echo "make function    bench, coverage and mutants"
	@echo "make place       synthesis, floorplan, power grid and placement"
	@echo "make signoff     the whole flow to GDS, the full sign-off run and the own checks"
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
-include power.mk
-include eco_route.mk
-include scan.mk
-include reset_phase.mk
-include part.mk
-include speed.mk
-include reset_reach.mk
-include lanes.mk

# Full sign-off: layout from a clean checkout, the sign-off command, then the own checks
signoff: signoff-layout power-sources
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanawha_ldc || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

test: model-test check-period test-check-period test-reset-phase lint-implicit test-lint-implicit test-scan-gates-cases function clock-gate test-power-rules flow-ci early reset-x test-reset-x test-vt-mix test-strap-occupancy test-clock-gate-netlist reset-reach test-reset-reach lanes-spacing test-lanes-spacing test-handoff-notch
