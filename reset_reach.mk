# Kanawha-LDC reset reach check

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

RESET_REACH_BUILD := build/checks
RESET_REACH_STA := sta -no_init -no_splash -exit -threads 1
RESET_REACH_BAD := $(RESET_REACH_BUILD)/tests/reset_reach_bad

.PHONY: reset-reach test-reset-reach

# Asynchronous resets reach only the synchronizers and the handshake outputs (also one of the own checks)
reset_reach_command = mkdir -p $(RESET_REACH_BUILD); \
	RESET_REACH_NETLIST=$(CHECK_FLOW_BUILD)/synth.v $(RESET_REACH_STA) scripts/reset_reach.tcl 2>&1 | tee $(RESET_REACH_BUILD)/reset_reach.rpt; \
	grep -q '^reset_reach: PASS' $(RESET_REACH_BUILD)/reset_reach.rpt

reset-reach: $(SYNTH_STAMP)
	$(reset_reach_command)

# The check must fail on a netlist with the core reset's gate stage on a memory
# clock gate's enable and on a register's data pin, and name both
test-reset-reach: $(SYNTH_STAMP)
	mkdir -p $(RESET_REACH_BUILD)/tests
	RESET_REACH_GOOD=$(FLOW_BUILD)/synth.v RESET_REACH_BAD=$(RESET_REACH_BAD).v $(RESET_REACH_STA) tests/cases/reset_reach_bad.tcl \
	  > $(RESET_REACH_BAD)_edit.log 2>&1 || (cat $(RESET_REACH_BAD)_edit.log; exit 1)
	grep '^reset_reach_bad:' $(RESET_REACH_BAD)_edit.log
	! RESET_REACH_NETLIST=$(RESET_REACH_BAD).v RESET_REACH_MISS_LIMIT=1000 $(RESET_REACH_STA) scripts/reset_reach.tcl > $(RESET_REACH_BAD).log 2>&1
	grep -E '^reset_reach: (MISS .* -> u_codes_set0_bank0\.|FAIL )' $(RESET_REACH_BAD).log
	grep -q '^reset_reach: MISS u_reset_core\.u_second/QN (rst_core_n) -> u_codes_set0_bank0\.u_clock_gate\.u_cell/ENA ' $(RESET_REACH_BAD).log
	grep -q '^reset_reach: MISS u_reset_core\.u_second/QN (rst_core_n) -> u_codes_set0_bank0\.enable_last\S*/D ' $(RESET_REACH_BAD).log
	grep -q '^reset_reach: FAIL ' $(RESET_REACH_BAD).log
	@echo "test-reset-reach: the check failed on the core reset's gate stage at a memory clock gate's enable and a register's data pin, as expected"
