# Kanawha-LDC scan shift through the clock gates

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD ?= build/flow/kanawha_ldc
SCAN_GATES_BUILD ?= build/scan_gates
SCAN_GATES_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_GATES_CHAINS ?= $(dir $(SCAN_GATES_NETLIST))scan_chains.txt
SCAN_GATES_HELD ?= u_spread_array.quad_slice[2].u_clock_gate.u_cell
SCAN_GATES_CASES := tests/cases/scan

.PHONY: scan-gates test-scan-gates test-scan-gates-cases

# Judge each clock gate on a netlist that is already built, without running the flow
scan-gates:
	mkdir -p $(SCAN_GATES_BUILD)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_GATES_NETLIST) --chains $(SCAN_GATES_CHAINS) \
	  --work $(SCAN_GATES_BUILD)/good 2>&1 | tee $(SCAN_GATES_BUILD)/good.log

# Hold one gate closed in a copy of a netlist and require the shift simulation to
# fail with G5 at that gate: the netlist, its top, its chains, the gate, a name for the run.
# The flush must fail on every chain behind the gate and on no other chain, and a
# gate with no chain behind it must show its memory clock.
held_gate_run = python3 $(SCAN_GATES_CASES)/gate_held_closed.py $(1) $(SCAN_GATES_BUILD)/$(5).v '$(4)'; \
	echo "$(5): shifting through $(SCAN_GATES_BUILD)/$(5).v (log in $(SCAN_GATES_BUILD)/$(5).log)"; \
	if python3 scripts/scan_shift_sim.py --netlist $(SCAN_GATES_BUILD)/$(5).v --top $(2) --chains $(3) \
	  --work $(SCAN_GATES_BUILD)/$(5) > $(SCAN_GATES_BUILD)/$(5).log 2>&1; then \
	  echo "$(5): FAIL, the shift simulation passed"; exit 1; \
	fi; \
	grep -F 'MISS G5: $(4) ran at 0 of' $(SCAN_GATES_BUILD)/$(5).log; \
	grep '^scan_shift_sim: G5: FAIL' $(SCAN_GATES_BUILD)/$(5).log; \
	behind_line=$$(grep -F -A1 'gate $(4) (' $(SCAN_GATES_BUILD)/$(5).log | tail -1); \
	echo "$$behind_line"; \
	echo "$$behind_line" | grep -q -E 'flush failed on ([0-9]+) of \1 |no chain behind it: memory clock'; \
	behind=$$(echo "$$behind_line" | sed -n 's/.*flush failed on \([0-9]*\) of.*/\1/p'); \
	failed=$$(grep -c 'flip-flops: FAIL' $(SCAN_GATES_BUILD)/$(5).log || true); \
	echo "$(5): $$failed chains failed, $${behind:-0} of them behind the gate"; \
	test "$$failed" = "$${behind:-0}"

# The shift simulation must fail with G5 on a netlist whose gate SCAN_GATES_HELD
# is held closed (the gate of lanes 8 to 11 unless set)
test-scan-gates:
	mkdir -p $(SCAN_GATES_BUILD)
	@$(call held_gate_run,$(SCAN_GATES_NETLIST),kanawha_ldc,$(SCAN_GATES_CHAINS),$(SCAN_GATES_HELD),held_closed)
	@echo "test-scan-gates: the shift simulation failed on $(SCAN_GATES_HELD) held closed, as expected"

# The same on the small cases, which need no layout: a gate with flip-flops behind it
# and a gate of a memory clock
test-scan-gates-cases:
	mkdir -p $(SCAN_GATES_BUILD)
	@$(call held_gate_run,$(SCAN_GATES_CASES)/two_chains.v,scan_pair,$(SCAN_GATES_CASES)/two_chains.txt,gate,two_chains_held_closed)
	@$(call held_gate_run,$(SCAN_GATES_CASES)/gated_memory.v,scan_memory,$(SCAN_GATES_CASES)/gated_memory.txt,u_memory.u_clock_gate.u_cell,gated_memory_held_closed)
	@echo "test-scan-gates-cases: the shift simulation failed on both cases with a gate held closed, as expected"
