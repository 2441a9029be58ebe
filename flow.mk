# Kanawha-LDC physical flow

FLOW_BUILD := build/flow/kanawha_ldc
PLATFORM_BUILD := build/platform
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

# Run an OpenROAD script into a log, print the log without its LEF lines and keep the script's status
run_openroad = $(OPENROAD) $(1) > $(2) 2>&1; status=$$?; grep -v -e '^\[INFO ODB' -e '^OpenROAD ' -e '^Features included' $(2); exit $$status

# Each stage stamp is named by a hash of its inputs' content and of the stage before it, so that a stage
# reruns when what it reads changes and never on a date alone.
content_hash = $(firstword $(shell cat $(sort $(1)) /dev/null | sha256sum))
stage_hash = $(shell echo '$(2) $(call content_hash,$(1))' | sha256sum | cut -c1-16)

RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_COMMON := flow/kanawha_ldc/setup.tcl flow/common/open.tcl
SDC_FILES := constraints/kanawha_ldc.func.sdc constraints/kanawha_ldc.shift.sdc

PLATFORM_HASH := $(call stage_hash,scripts/derive_stack.py)
SYNTH_HASH := $(call stage_hash,$(RTL_FILES) flow/kanawha_ldc/setup.tcl flow/kanawha_ldc/synth.tcl,$(RTL_FILES))
FLOORPLAN_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) flow/kanawha_ldc/floorplan.tcl,$(SYNTH_HASH) $(PLATFORM_HASH))
PDN_HASH := $(call stage_hash,$(FLOW_COMMON) flow/kanawha_ldc/pdn.tcl,$(FLOORPLAN_HASH))
SCAN_FILES := flow/kanawha_ldc/scan_swap.tcl flow/kanawha_ldc/scan_stitch.tcl
PLACE_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_FILES) flow/kanawha_ldc/place.tcl,$(PDN_HASH))

PLATFORM_STAMP := $(PLATFORM_BUILD)/stack.$(PLATFORM_HASH)
SYNTH_STAMP := $(FLOW_BUILD)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_BUILD)/floorplan.$(FLOORPLAN_HASH)
PDN_STAMP := $(FLOW_BUILD)/pdn.$(PDN_HASH)
GLOBAL_PLACE_STAMP := $(FLOW_BUILD)/global_place.$(PLACE_HASH)
PLACE_STAMP := $(FLOW_BUILD)/place.$(PLACE_HASH)

.PHONY: platform synth floorplan pdn place flow-ci floorplan-check strap-occupancy test-floorplan-check test-check-ci test-chain-check

platform: $(PLATFORM_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)

$(PLATFORM_STAMP):
	rm -f $(PLATFORM_BUILD)/stack.*
	python3 scripts/derive_stack.py --out $(PLATFORM_BUILD)
	touch $@

$(SYNTH_STAMP):
	mkdir -p $(FLOW_BUILD)
	rm -f $(FLOW_BUILD)/synth.[0-9a-f]*
	RTL_FILES="$(abspath $(RTL_FILES))" $(YOSYS) -c flow/kanawha_ldc/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)
	cat $(FLOW_BUILD)/synth/stat.txt
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP) $(PLATFORM_STAMP)
	rm -f $(FLOW_BUILD)/floorplan.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/floorplan.log; exit 1)
	sed -n '/^Floorplan derivation/,/^\[INFO IFP/p' $(FLOW_BUILD)/floorplan.log
	touch $@

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_BUILD)/pdn.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/pdn.tcl > $(FLOW_BUILD)/pdn.log 2>&1 || (tail -20 $(FLOW_BUILD)/pdn.log; exit 1)
	grep -E '^Feed points|PSM-0040' $(FLOW_BUILD)/pdn.log
	export CHECK_ODB=$(FLOW_BUILD)/pdn.odb; $(call run_openroad,scripts/strap_occupancy.tcl,$(FLOW_BUILD)/pdn/strap_occupancy.rpt)
	touch $@

$(GLOBAL_PLACE_STAMP): | $(PDN_STAMP)
	rm -f $(FLOW_BUILD)/global_place.[0-9a-f]*
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/kanawha_ldc/place.tcl > $(FLOW_BUILD)/global_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_place.log; exit 1)
	grep -E '^scan_(swap|stitch):' $(FLOW_BUILD)/global_place.log
	touch $@

$(PLACE_STAMP): | $(PDN_STAMP)
	rm -f $(FLOW_BUILD)/place.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || (tail -20 $(FLOW_BUILD)/place.log; exit 1)
	grep -E '^scan_(swap|stitch):' $(FLOW_BUILD)/place.log
	cat $(FLOW_BUILD)/place/timing_summary.rpt $(FLOW_BUILD)/place/utilization.rpt
	export CHECK_ODB=$(FLOW_BUILD)/place.odb; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/place/check_floorplan.rpt)
	IMAGE_ODB=$(FLOW_BUILD)/place.odb IMAGE_PNG=$(FLOW_BUILD)/place.png openroad -python -exit flow/common/image.py
	touch $@

# Runs through global placement and fails on an unconstrained endpoint, an unmatched constraint,
# an illegal macro, an unconnected supply or a floorplan miss
flow-ci: $(GLOBAL_PLACE_STAMP) test-floorplan-check test-check-ci test-chain-check
	export CHECK_ODB=$(FLOW_BUILD)/global_place.odb; $(call run_openroad,flow/kanawha_ldc/check_ci.tcl,$(FLOW_BUILD)/check_ci.log)
	export CHECK_ODB=$(FLOW_BUILD)/global_place.odb; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_global.log)

floorplan-check: $(PLACE_STAMP)
	export CHECK_ODB=$(FLOW_BUILD)/place.odb; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/place/check_floorplan.rpt)

strap-occupancy: $(PDN_STAMP)
	export CHECK_ODB=$(FLOW_BUILD)/pdn.odb; $(call run_openroad,scripts/strap_occupancy.tcl,$(FLOW_BUILD)/pdn/strap_occupancy.rpt)

# The check must fail on a floorplan with a mirrored macro and a pin on the notch edge
test-floorplan-check: $(FLOORPLAN_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	$(call run_openroad,tests/cases/floorplan_bad.tcl,$(FLOW_BUILD)/tests/floorplan_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/floorplan_bad.log 2>&1
	grep -E '^MISS' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  notch_pins' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  macro 11' $(FLOW_BUILD)/tests/floorplan_bad.log
	@echo "test-floorplan-check: the check failed on the bad floorplan as expected"

# The chain check must fail on chains that are too long, mix clocks, reach no output or end on a synchronizer
test-chain-check: $(GLOBAL_PLACE_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	$(call run_openroad,tests/cases/chain_bad.tcl,$(FLOW_BUILD)/tests/chain_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/chain_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/chain_bad.log 2>&1
	grep -E '^MISS' $(FLOW_BUILD)/tests/chain_bad.log
	grep -q '^MISS  chain scan_in\[15\] .*over 500, expected clk_pix alone' $(FLOW_BUILD)/tests/chain_bad.log
	grep -q '^MISS  chain scan_in\[2\] .*reaches no scan output' $(FLOW_BUILD)/tests/chain_bad.log
	grep -q '^MISS  chain scan_in.*ends on the synchronizer stage' $(FLOW_BUILD)/tests/chain_bad.log
	@echo "test-chain-check: the check failed on the bad chains as expected"

# The CI checks must fail on a placement with a loose macro and a cell off its supply
test-check-ci: $(GLOBAL_PLACE_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	$(call run_openroad,tests/cases/ci_bad.tcl,$(FLOW_BUILD)/tests/ci_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/ci_bad.odb $(OPENROAD) flow/kanawha_ldc/check_ci.tcl > $(FLOW_BUILD)/tests/ci_bad.log 2>&1
	grep '^check_ci' $(FLOW_BUILD)/tests/ci_bad.log
	grep -q '^check_ci: unconnected supply pins 1 ' $(FLOW_BUILD)/tests/ci_bad.log
	grep -q '^check_ci: illegal macros 1 ' $(FLOW_BUILD)/tests/ci_bad.log
	@echo "test-check-ci: the checks failed on the bad placement as expected"
