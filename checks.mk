# Kanawha-LDC own checks

CHECKS_BUILD := build/signoff_cfg/checks
FINAL_ODB ?= build/flow/kanawha_ldc/final.odb
FINAL_GDS ?= build/flow/kanawha_ldc/final.gds
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
POWER_SOURCES := build/signoff_cfg/kanawha_ldc.power.toml

.PHONY: own-checks reset-x vt-mix layer-census clock-gate clock-gate-netlist test-own-checks test-reset-x test-vt-mix test-strap-occupancy test-power-rules test-clock-gate-netlist power-sources

reset_x_command = python3 scripts/reset_x_sim.py --work $(CHECKS_BUILD)/reset_x 2>&1 | tee $(CHECKS_BUILD)/reset_x.log
vt_mix_command = CHECK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/vt_mix.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(CHECKS_BUILD)/vt_mix.rpt
layer_census_command = $(PYTHON_EXE) scripts/layer_census.py $(FINAL_GDS) --out $(CHECKS_BUILD)/layer_census.rst
clock_gate_command = python3 scripts/clock_gate_sim.py --work $(CHECKS_BUILD)/clock_gate -j 4 2>&1 | tee $(CHECKS_BUILD)/clock_gate.log
# Every run on the synthesized and on the final netlist; both are judged even if the first fails
clock_gate_netlist_command = { status=0; for netlist in synth final; do \
	python3 scripts/clock_gate_sim.py --work $(CHECKS_BUILD)/clock_gate_$$netlist \
	  --netlist $(FLOW_BUILD)/$$netlist.v -j 4 || status=1; done; exit $$status; } 2>&1 | tee $(CHECKS_BUILD)/clock_gate_netlist.log

# Run every own check in turn and fail at the end if any failed
own-checks:
	mkdir -p $(CHECKS_BUILD)
	@failed=""; \
	echo "own-checks: reset-x"; ( $(reset_x_command) ) || failed="$$failed reset-x"; \
	echo "own-checks: vt-mix"; ( $(vt_mix_command) ) || failed="$$failed vt-mix"; \
	echo "own-checks: layer-census"; ( $(layer_census_command) ) || failed="$$failed layer-census"; \
	echo "own-checks: clock-gate"; ( $(clock_gate_command) ) || failed="$$failed clock-gate"; \
	echo "own-checks: clock-gate-netlist"; ( $(clock_gate_netlist_command) ) || failed="$$failed clock-gate-netlist"; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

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
