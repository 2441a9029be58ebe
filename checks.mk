# Kanawha-LDC own checks

CHECKS_BUILD := build/signoff_cfg/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
POWER_SOURCES := build/signoff_cfg/kanawha_ldc.power.toml

# Layout, design and benches that the checks judge: the flow's final layout here,
# and a later ECO's layout where its own target under eco/ sets them
CHECK_FLOW_BUILD = $(FLOW_BUILD)
FINAL_ODB ?= $(CHECK_FLOW_BUILD)/final.odb
FINAL_GDS ?= $(CHECK_FLOW_BUILD)/final.gds
CHECK_SCAN_CHAINS = $(FLOW_BUILD)/scan_chains.txt
CHECK_DESIGN := design.json
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
CHECK_JOBS ?= 4

.PHONY: check-period test-check-period lint-implicit test-lint-implicit own-checks reset-x vt-mix layer-census clock-gate clock-gate-netlist test-own-checks test-reset-x test-vt-mix test-strap-occupancy test-power-rules test-clock-gate-netlist power-sources

reset_x_command = python3 scripts/reset_x_sim.py --design $(CHECK_DESIGN) --bench $(RESET_X_BENCH) \
	--work $(CHECKS_BUILD)/reset_x 2>&1 | tee $(CHECKS_BUILD)/reset_x.log
vt_mix_command = CHECK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/vt_mix.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(CHECKS_BUILD)/vt_mix.rpt
layer_census_command = $(PYTHON_EXE) scripts/layer_census.py $(FINAL_GDS) --out $(CHECKS_BUILD)/layer_census.rst
clock_gate_command = python3 scripts/clock_gate_sim.py --design $(CHECK_DESIGN) --work $(CHECKS_BUILD)/clock_gate \
	-j $(CHECK_JOBS) 2>&1 | tee $(CHECKS_BUILD)/clock_gate.log
# Every run on the synthesized and on the final netlist; both are judged even if the first fails
clock_gate_netlist_command = { status=0; for netlist in synth final; do \
	python3 scripts/clock_gate_sim.py --design $(CHECK_DESIGN) --work $(CHECKS_BUILD)/clock_gate_$$netlist \
	  --netlist $(CHECK_FLOW_BUILD)/$$netlist.v -j $(CHECK_JOBS) || status=1; done; exit $$status; } 2>&1 | tee $(CHECKS_BUILD)/clock_gate_netlist.log

# Layout checks that the flow's stages run on route_05, for a finished database elsewhere
floorplan_command = FLOW_BUILD_DIR=$(CHECK_FLOW_BUILD) CHECK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	| grep -v '^\[INFO ODB' | tee $(CHECKS_BUILD)/check_floorplan.rpt
strap_occupancy_command = FLOW_BUILD_DIR=$(CHECK_FLOW_BUILD) CHECK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/strap_occupancy.tcl 2>&1 \
	| grep -v '^\[INFO ODB' | tee $(CHECKS_BUILD)/strap_occupancy.rpt
scan_shift_command = python3 scripts/scan_shift_sim.py --netlist $(CHECK_FLOW_BUILD)/final.v --chains $(CHECK_SCAN_CHAINS) \
	--work $(CHECKS_BUILD)/scan_shift 2>&1 | tee $(CHECKS_BUILD)/scan_shift.log

# Run the named checks in turn and fail at the end if any failed: the target's name, then the checks
run_own_checks = failed=""; \
	$(foreach check,$(2),echo "$(1): $(check)"; ( $($(subst -,_,$(check))_command) ) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): every check passed"

own-checks:
	mkdir -p $(CHECKS_BUILD)
	@$(call run_own_checks,own-checks,reset-x reset-reach lanes-spacing vt-mix layer-census clock-gate clock-gate-netlist part-891-rtl part-891-netlist)

# No control output unknown after each reset, from an all-X start
reset-x:
	mkdir -p $(CHECKS_BUILD)
	$(reset_x_command)

# SLVT at most 32% of the standard cells
vt-mix:
	mkdir -p $(CHECKS_BUILD)
	$(vt_mix_command)

# No shape above M7 in the final GDS
layer-census:
	mkdir -p $(CHECKS_BUILD)
	$(layer_census_command)

# Clock gates run and stop as the specification's power behaviour says, in
# every bench run on the RTL (the sign-off bench can't name the gates)
clock-gate:
	mkdir -p $(CHECKS_BUILD)
	$(clock_gate_command)

# The same on the synthesized and the final netlist
clock-gate-netlist:
	mkdir -p $(CHECKS_BUILD)
	$(clock_gate_netlist_command)

# Each own check must fail on its bad case
test-own-checks: test-reset-x test-vt-mix test-layer-census test-strap-occupancy test-power-rules test-clock-gate-netlist

# The netlist mode must fail on a synthesized netlist whose gate of lanes 8 to
# 11 is held open
test-clock-gate-netlist: $(SYNTH_STAMP)
	mkdir -p $(CHECKS_BUILD)/tests
	python3 tests/cases/clock_gate_netlist_bad.py $(FLOW_BUILD)/synth.v $(CHECKS_BUILD)/tests/clock_gate_bad_synth.v
	! python3 scripts/clock_gate_sim.py --work $(CHECKS_BUILD)/tests/clock_gate_bad \
	  --netlist $(CHECKS_BUILD)/tests/clock_gate_bad_synth.v --run "+test=apb +seed=4" -j 4 > $(CHECKS_BUILD)/tests/clock_gate_bad.log 2>&1
	grep -m 3 'MISS G1: u_spread_array.quad_slice\[2\]' $(CHECKS_BUILD)/tests/clock_gate_bad.log
	@echo "test-clock-gate-netlist: the check failed on a netlist with the gate of lanes 8 to 11 held open, as expected"

# Each rule of the power behaviour, in the clock-gate check and in the bench's
# memory-enable monitor, must fail on a design patched to break it
test-power-rules:
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/power_rule_cases.py --work $(CHECKS_BUILD)/power_rules --parallel 4 -j 2 2>&1 | tee $(CHECKS_BUILD)/power_rules.log

test-reset-x:
	mkdir -p $(CHECKS_BUILD)/tests
	! python3 scripts/reset_x_sim.py --work $(CHECKS_BUILD)/tests/reset_x_bad \
	  --replace tests/cases/reset_x_dead_reset_sync.sv > $(CHECKS_BUILD)/tests/reset_x_bad.log 2>&1
	grep -m 3 '^reset_x: MISS' $(CHECKS_BUILD)/tests/reset_x_bad.log
	grep -q '^reset_x: FAIL [0-9]* unknown samples' $(CHECKS_BUILD)/tests/reset_x_bad.log
	@echo "test-reset-x: the check failed on a reset synchronizer that never resets, as expected"

test-vt-mix: $(GLOBAL_PLACE_STAMP)
	mkdir -p $(CHECKS_BUILD)/tests
	CHECK_ODB=$(FLOW_BUILD)/global_place.odb BAD_ODB=$(CHECKS_BUILD)/tests/vt_mix_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_mix_bad.tcl > $(CHECKS_BUILD)/tests/vt_mix_bad_edit.log 2>&1
	! CHECK_ODB=$(CHECKS_BUILD)/tests/vt_mix_bad.odb $(CHECK_OPENROAD) scripts/vt_mix.tcl > $(CHECKS_BUILD)/tests/vt_mix_bad.log 2>&1
	grep -E '^(vt_mix_bad|MISS)' $(CHECKS_BUILD)/tests/vt_mix_bad_edit.log $(CHECKS_BUILD)/tests/vt_mix_bad.log
	grep -q '^MISS  slvt_share' $(CHECKS_BUILD)/tests/vt_mix_bad.log
	@echo "test-vt-mix: the check failed on a database with a third of its cells swapped to SLVT, as expected"

# Feed points for the power run, from the grid that the flow builds
$(POWER_SOURCES): $(PDN_STAMP)
	mkdir -p $(dir $@)
	{ echo "# Generated by 'make power-sources' from the feed points that flow/kanawha_ldc/pdn.tcl"; \
	  echo "# writes on the M7 straps. Do not edit."; \
	  echo; \
	  cat $(FLOW_BUILD)/power_sources.toml; } > $@

power-sources: $(POWER_SOURCES)
	cp $(POWER_SOURCES) signoff/kanawha_ldc.power.toml

# The strap occupancy check must fail on a grid with extra M7 straps
test-strap-occupancy: $(PDN_STAMP)
	mkdir -p $(CHECKS_BUILD)/tests
	CHECK_ODB=$(FLOW_BUILD)/pdn.odb BAD_ODB=$(CHECKS_BUILD)/tests/strap_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/strap_bad.tcl > $(CHECKS_BUILD)/tests/strap_bad_edit.log 2>&1
	! CHECK_ODB=$(CHECKS_BUILD)/tests/strap_bad.odb $(CHECK_OPENROAD) scripts/strap_occupancy.tcl > $(CHECKS_BUILD)/tests/strap_bad.log 2>&1
	grep -E '^strap_bad' $(CHECKS_BUILD)/tests/strap_bad_edit.log
	grep -E '^M7 .*MISS' $(CHECKS_BUILD)/tests/strap_bad.log
	@echo "test-strap-occupancy: the check failed on a grid with extra M7 straps, as expected"

# No implicit net in the RTL
# The core period stands in design.json; the SDCs and the locked limits must agree with it
check-period:
	python3 scripts/check_period.py

# The check must fail on a functional SDC with one crossing bound left at the 891 MHz period
test-check-period:
	mkdir -p $(CHECKS_BUILD)/tests
	sed '0,/set_max_delay -ignore_clock_latency \$$clk_core_period -from \[get_clocks clk_pix\]/s//set_max_delay -ignore_clock_latency 1122 -from [get_clocks clk_pix]/' \
	  constraints/kanawha_ldc.func.sdc > $(CHECKS_BUILD)/tests/period_bad.sdc
	! python3 scripts/check_period.py --func-sdc $(CHECKS_BUILD)/tests/period_bad.sdc > $(CHECKS_BUILD)/tests/period_bad.log 2>&1
	grep -q '^check_period: MISS .*bound 1122 is not \$$clk_core_period' $(CHECKS_BUILD)/tests/period_bad.log
	grep '^check_period: MISS' $(CHECKS_BUILD)/tests/period_bad.log
	@echo "test-check-period: the check failed on a bound left at 1122 ps, as expected"

lint-implicit:
	python3 scripts/lint_implicit.py --work $(CHECKS_BUILD)/lint_implicit

# The check must fail on the ingest with its targets banks' test enable named as the top level's scan_en
test-lint-implicit:
	mkdir -p $(CHECKS_BUILD)/tests
	! python3 scripts/lint_implicit.py --work $(CHECKS_BUILD)/tests/lint_implicit_bad \
	  --replace rtl/ldc_stats_ingest.sv ".test_enable(test_enable)," ".test_enable(scan_en)," > $(CHECKS_BUILD)/tests/lint_implicit_bad.log 2>&1
	grep -q "^lint_implicit: MISS .*creating implicitly: 'scan_en'" $(CHECKS_BUILD)/tests/lint_implicit_bad.log
	grep '^lint_implicit: MISS' $(CHECKS_BUILD)/tests/lint_implicit_bad.log
	@echo "test-lint-implicit: the check failed on an undeclared scan_en in the ingest, as expected"
