# Kanawha-LDC workload power estimate

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

POWER_BUILD := build/power_estimate
POWER_TESTS := build/power_estimate_tests
POWER_SAIF := $(POWER_BUILD)/activity/workload.saif
POWER_FLOW_BUILD ?= build/flow/kanawha_ldc
STAGE ?= cts
POWER_ODB ?= $(POWER_FLOW_BUILD)/$(STAGE).odb
POWER_THREADS ?= 2
# Share of the flip-flops, in percent, that must get their register's activity
POWER_FLOP_SHARE ?= 95
# Give POWER_SIGNOFF=<sign-off run folder> to set the estimate beside that run's figures
POWER_SIGNOFF ?=
# The workload's solve window as the bench printed it; the activity run checks it against the bench's FIGURE lines
POWER_WINDOW ?= 155447.229 1137037.605
# The activity follows the RTL and the bench; after a change to the simulation
# part of scripts/power_estimate.py, rebuild it with make -B power-activity.
POWER_ACTIVITY_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	tb/ldc_macro_models.sv design.json

.PHONY: power-activity power-estimate test-power-estimate

# Activity of the RTL over the workload's solve window
power-activity: $(POWER_SAIF)

$(POWER_SAIF): $(POWER_ACTIVITY_SOURCES)
	mkdir -p $(POWER_BUILD)
	python3 scripts/power_estimate.py activity --window $(POWER_WINDOW) --saif $@ \
	  --work $(POWER_BUILD)/activity -j $(POWER_THREADS) 2>&1 | tee $(POWER_BUILD)/activity.log

# Power of one stage's database: STAGE=place, cts or final
power-estimate: $(POWER_SAIF)
	mkdir -p $(POWER_BUILD)/$(STAGE)
	python3 scripts/power_estimate.py estimate --stage $(STAGE) --odb $(POWER_ODB) --saif $(POWER_SAIF) \
	  --work $(POWER_BUILD)/$(STAGE) --threads $(POWER_THREADS) --flop-share $(POWER_FLOP_SHARE) $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) \
	  2>&1 | tee $(POWER_BUILD)/$(STAGE).log

# The estimate must fail without its activity file, and on an activity file
# that names no register of the placed netlist
test-power-estimate: $(POWER_SAIF)
	mkdir -p $(POWER_TESTS)
	! python3 scripts/power_estimate.py estimate --stage place --odb $(POWER_FLOW_BUILD)/place.odb \
	  --saif $(POWER_TESTS)/missing.saif --work $(POWER_TESTS)/missing > $(POWER_TESTS)/missing.log 2>&1
	grep '^power_estimate: FAIL activity file .* not found' $(POWER_TESTS)/missing.log
	python3 tests/cases/power_estimate_no_registers.py $(POWER_SAIF) $(POWER_FLOW_BUILD)/place.v \
	  $(POWER_TESTS)/no_registers.saif
	! python3 scripts/power_estimate.py estimate --stage place --odb $(POWER_FLOW_BUILD)/place.odb \
	  --saif $(POWER_TESTS)/no_registers.saif --work $(POWER_TESTS)/no_registers --threads $(POWER_THREADS) \
	  --flop-share $(POWER_FLOP_SHARE) \
	  > $(POWER_TESTS)/no_registers.log 2>&1
	grep '^power_estimate: FAIL only .* of the flip-flops have their register' $(POWER_TESTS)/no_registers.log
	@echo "test-power-estimate: the estimate failed without an activity file and on one without the registers, as expected"
