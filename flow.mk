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
# The stages read the functional constraints alone
SDC_FILES := constraints/kanawha_ldc.func.sdc

PLATFORM_HASH := $(call stage_hash,scripts/derive_stack.py)
SYNTH_HASH := $(call stage_hash,$(RTL_FILES) flow/kanawha_ldc/setup.tcl flow/kanawha_ldc/synth.tcl,$(RTL_FILES))
FLOORPLAN_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) flow/kanawha_ldc/floorplan.tcl,$(SYNTH_HASH) $(PLATFORM_HASH))
PDN_HASH := $(call stage_hash,$(FLOW_COMMON) flow/kanawha_ldc/pdn.tcl,$(FLOORPLAN_HASH))
SCAN_FILES := flow/kanawha_ldc/scan_swap.tcl flow/kanawha_ldc/scan_stitch.tcl flow/kanawha_ldc/port_buffers.tcl
PLACE_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_FILES) flow/kanawha_ldc/place.tcl,$(PDN_HASH))
REPORT_FILES := flow/kanawha_ldc/report.tcl
CTS_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) flow/kanawha_ldc/cts.tcl flow/kanawha_ldc/scan_reorder.tcl,$(PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) flow/kanawha_ldc/global_route.tcl,$(CTS_HASH))
ROUTE_HASH := $(call stage_hash,$(FLOW_COMMON) flow/common/fill.tcl flow/kanawha_ldc/route.tcl,$(GLOBAL_ROUTE_HASH))
GDS_FILES := flow/common/stream_gds.py flow/common/gds_image.py scripts/layer_census.py
ECO_FILES := flow/kanawha_ldc/extract.tcl flow/kanawha_ldc/eco_round.tcl flow/common/fill.tcl
POST_ROUTE_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(ECO_FILES) flow/common/eco_route.tcl flow/kanawha_ldc/post_route.tcl,$(ROUTE_HASH))
ECO_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(ECO_FILES) flow/common/eco_route.tcl flow/kanawha_ldc/eco.tcl,$(POST_ROUTE_HASH))
FINISH_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(REPORT_FILES) $(GDS_FILES) flow/common/fill.tcl flow/kanawha_ldc/finish.tcl,$(ECO_HASH))

PLATFORM_STAMP := $(PLATFORM_BUILD)/stack.$(PLATFORM_HASH)
SYNTH_STAMP := $(FLOW_BUILD)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_BUILD)/floorplan.$(FLOORPLAN_HASH)
PDN_STAMP := $(FLOW_BUILD)/pdn.$(PDN_HASH)
GLOBAL_PLACE_STAMP := $(FLOW_BUILD)/global_place.$(PLACE_HASH)
PLACE_STAMP := $(FLOW_BUILD)/place.$(PLACE_HASH)
CTS_STAMP := $(FLOW_BUILD)/cts.$(CTS_HASH)
GLOBAL_ROUTE_STAMP := $(FLOW_BUILD)/global_route.$(GLOBAL_ROUTE_HASH)
ROUTE_STAMP := $(FLOW_BUILD)/route.$(ROUTE_HASH)
POST_ROUTE_STAMP := $(FLOW_BUILD)/post_route.$(POST_ROUTE_HASH)
ECO_STAMP := $(FLOW_BUILD)/eco.$(ECO_HASH)
FINISH_STAMP := $(FLOW_BUILD)/finish.$(FINISH_HASH)

# Kit views for streaming
KIT_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_BUILD)/asap7_tech_7m.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Report timing, clock slew and arrivals at SS, TT and FF: database, report folder, parasitics
corner_reports = for corner in SS TT FF; do \
	  REPORT_ODB=$(FLOW_BUILD)/$(1) REPORT_DIR=$(FLOW_BUILD)/$(2)/$$corner REPORT_CORNER=$$corner REPORT_TREE=1 REPORT_PARASITICS=$(3) \
	    $(OPENROAD) flow/kanawha_ldc/report.tcl > $(FLOW_BUILD)/$(2)/report_$$corner.log 2>&1 || (tail -20 $(FLOW_BUILD)/$(2)/report_$$corner.log; exit 1); \
	  cat $(FLOW_BUILD)/$(2)/$$corner/summary.rpt; \
	done

.PHONY: platform synth floorplan pdn place cts global_route route post_route eco final scan-shift signoff-layout flow-ci floorplan-check strap-occupancy test-floorplan-check test-floorplan-notch-wire test-check-ci test-chain-check test-layer-census

platform: $(PLATFORM_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global_route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
post_route: $(POST_ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINISH_STAMP)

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

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_BUILD)/cts.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/cts.log; exit 1)
	grep -E '^cts: (before|after)|^scan_reorder: .*(leaf crossings|between neighbours)' $(FLOW_BUILD)/cts.log
	$(call corner_reports,cts.odb,cts,placement)
	touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_BUILD)/global_route.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/global_route.tcl > $(FLOW_BUILD)/global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_route.log; exit 1)
	grep -E '^route:' $(FLOW_BUILD)/global_route.log
	sed -n '/GRT-0096/,/GRT-0014/p' $(FLOW_BUILD)/global_route.log | tail -14
	touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	rm -f $(FLOW_BUILD)/route.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || (tail -20 $(FLOW_BUILD)/route.log; exit 1)
	grep -E 'DPL-0001|DRT-0198|DRT-0199|Total wire length|Total number of violations' $(FLOW_BUILD)/route.log | tail -8
	touch $@

$(POST_ROUTE_STAMP): | $(ROUTE_STAMP)
	rm -f $(FLOW_BUILD)/post_route.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/post_route.tcl > $(FLOW_BUILD)/post_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/post_route.log; exit 1)
	grep -E '^post_route:|DRT-0199|RSZ-00(32|38|39)' $(FLOW_BUILD)/post_route.log
	touch $@

# Repair once more on the extracted wires and route again only what changed
$(ECO_STAMP): | $(POST_ROUTE_STAMP)
	rm -f $(FLOW_BUILD)/eco.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || (grep -E '^eco:|DRT-0199|^\[ERROR' $(FLOW_BUILD)/eco.log; tail -20 $(FLOW_BUILD)/eco.log; exit 1)
	grep -E '^eco:|DRT-0199|RSZ-00(32|38|39|51)' $(FLOW_BUILD)/eco.log
	touch $@

$(FINISH_STAMP): | $(ECO_STAMP)
	rm -f $(FLOW_BUILD)/finish.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/finish.tcl > $(FLOW_BUILD)/finish.log 2>&1 || (tail -20 $(FLOW_BUILD)/finish.log; exit 1)
	grep -E '^finish:' $(FLOW_BUILD)/finish.log
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(FLOW_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --top kanawha_ldc --allow-empty 'fakeram_256x(128|64)' \
	  --out $(FLOW_BUILD)/final.gds > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)
	grep -E 'ERROR|black box|wrote' $(FLOW_BUILD)/gds.log
	$(PYTHON_EXE) scripts/layer_census.py $(FLOW_BUILD)/final.gds --out $(FLOW_BUILD)/final/layer_census.rst
	$(PYTHON_EXE) flow/common/gds_image.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
	$(call corner_reports,final.odb,final,extracted)
	export CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_ROUTED=1; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/final/check_floorplan.rpt)
	touch $@

# Shift a pattern through every chain of the routed netlist
scan-shift: $(FINISH_STAMP)
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt --work $(FLOW_BUILD)/scan_shift

# Build what sign-off reads from the layout and shift through the chains
signoff-layout: $(FINISH_STAMP) scan-shift

# Runs through global placement and fails on an unconstrained endpoint, an unmatched constraint,
# an illegal macro, an unconnected supply or a floorplan miss
flow-ci: $(GLOBAL_PLACE_STAMP) test-floorplan-check test-check-ci test-chain-check test-layer-census
	export CHECK_ODB=$(FLOW_BUILD)/global_place.odb; $(call run_openroad,flow/kanawha_ldc/check_ci.tcl,$(FLOW_BUILD)/check_ci.log)
	export CHECK_ODB=$(FLOW_BUILD)/global_place.odb; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_global.log)

floorplan-check: $(PLACE_STAMP)
	export CHECK_ODB=$(FLOW_BUILD)/place.odb; $(call run_openroad,scripts/check_floorplan.tcl,$(FLOW_BUILD)/place/check_floorplan.rpt)

strap-occupancy: $(PDN_STAMP)
	export CHECK_ODB=$(FLOW_BUILD)/pdn.odb; $(call run_openroad,scripts/strap_occupancy.tcl,$(FLOW_BUILD)/pdn/strap_occupancy.rpt)

# The check must fail on a floorplan with a mirrored macro, a pin on the notch edge, an obstruction inside the
# notch edges and a rail in the notch
test-floorplan-check: $(PDN_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	$(call run_openroad,tests/cases/floorplan_bad.tcl,$(FLOW_BUILD)/tests/floorplan_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/floorplan_bad.log 2>&1
	grep -E '^MISS' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  notch_pins' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  macro 11' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  notch_layers .*M3' $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q '^MISS  notch_rails  *1 of ' $(FLOW_BUILD)/tests/floorplan_bad.log
	@echo "test-floorplan-check: the check failed on the bad floorplan as expected"

# On the routed layout, the check must fail on a signal wire in the notch
test-floorplan-notch-wire: $(FINISH_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	export BAD_SOURCE_ODB=$(FLOW_BUILD)/final.odb BAD_ODB=$(FLOW_BUILD)/tests/notch_wire_bad.odb; \
	  $(call run_openroad,tests/cases/notch_wire_bad.tcl,$(FLOW_BUILD)/tests/notch_wire_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/notch_wire_bad.odb CHECK_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/notch_wire_bad.log 2>&1
	grep -E '^MISS' $(FLOW_BUILD)/tests/notch_wire_bad.log
	grep -q '^MISS  notch_wires  *1 routed shapes reach into the notch .*notch_wire_probe M3' $(FLOW_BUILD)/tests/notch_wire_bad.log
	@echo "test-floorplan-notch-wire: the check failed on a routed wire in the notch as expected"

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

# The layer census must fail on a layout with shapes on M8 and V7
test-layer-census:
	mkdir -p $(FLOW_BUILD)/tests
	$(PYTHON_EXE) tests/cases/layer_census_bad.py $(FLOW_BUILD)/tests/layer_census_bad.gds
	! $(PYTHON_EXE) scripts/layer_census.py $(FLOW_BUILD)/tests/layer_census_bad.gds --out $(FLOW_BUILD)/tests/layer_census_bad.rst > $(FLOW_BUILD)/tests/layer_census_bad.log 2>&1
	grep -q '^layer_census: M8 (80/\*) 1 shapes: FAIL' $(FLOW_BUILD)/tests/layer_census_bad.log
	grep -q '^layer_census: V7 (75/\*) 1 shapes: FAIL' $(FLOW_BUILD)/tests/layer_census_bad.log
	@echo "test-layer-census: the census failed on the bad layout as expected"

# The CI checks must fail on a placement with a loose macro and a cell off its supply
test-check-ci: $(GLOBAL_PLACE_STAMP)
	mkdir -p $(FLOW_BUILD)/tests
	$(call run_openroad,tests/cases/ci_bad.tcl,$(FLOW_BUILD)/tests/ci_bad_edit.log)
	! CHECK_ODB=$(FLOW_BUILD)/tests/ci_bad.odb $(OPENROAD) flow/kanawha_ldc/check_ci.tcl > $(FLOW_BUILD)/tests/ci_bad.log 2>&1
	grep '^check_ci' $(FLOW_BUILD)/tests/ci_bad.log
	grep -q '^check_ci: unconnected supply pins 1 ' $(FLOW_BUILD)/tests/ci_bad.log
	grep -q '^check_ci: illegal macros 1 ' $(FLOW_BUILD)/tests/ci_bad.log
	@echo "test-check-ci: the checks failed on the bad placement as expected"
