# Kanawha-LDC reset phase probe

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

RESET_PHASE_BUILD ?= build/reset_phase
RESET_PHASE_DEBUG ?= build/reset_phase_debug
# Core periods in ns, singly or as FIRST:LAST:STEP: 2 ps steps within 40 ps of the
# 990 MHz and 891 MHz parts' periods. Even picoseconds keep the bench's half period exact.
RESET_PHASE_PERIODS ?= 0.970:1.050:0.002 1.082:1.162:0.002
RESET_PHASE_JOBS ?= 4
RESET_PHASE_TRACE_PERIOD ?= 1.000
RESET_PHASE_TRACE_RUN ?= +test=reset_table +seed=7
RESET_PHASE_TRACE_WINDOW ?= 373100 373250

.PHONY: reset-phase test-reset-phase reset-phase-trace

# Run the bench's reset runs at every core period of the list
reset-phase:
	mkdir -p $(RESET_PHASE_BUILD)
	python3 scripts/reset_phase.py --work $(RESET_PHASE_BUILD) --periods "$(RESET_PHASE_PERIODS)" \
	  -j $(RESET_PHASE_JOBS) 2>&1 | tee $(RESET_PHASE_BUILD)/reset_phase.log

# Trace one run over a window in ns, for a failure that the probe found
reset-phase-trace:
	mkdir -p $(RESET_PHASE_DEBUG)
	python3 scripts/reset_phase.py --trace --build-only --work $(RESET_PHASE_DEBUG) -j $(RESET_PHASE_JOBS)
	$(RESET_PHASE_DEBUG)/obj/bench +verilator+seed+1 $(RESET_PHASE_TRACE_RUN) +period_ns=$(RESET_PHASE_TRACE_PERIOD) \
	  +trace_start_ns=$(word 1,$(RESET_PHASE_TRACE_WINDOW)) +trace_end_ns=$(word 2,$(RESET_PHASE_TRACE_WINDOW)) \
	  +trace_file=$(RESET_PHASE_DEBUG)/trace.vcd 2>&1 | tee $(RESET_PHASE_DEBUG)/trace_run.log
	@echo "reset-phase-trace: trace in $(RESET_PHASE_DEBUG)/trace.vcd"

# The probe must fail on a stand-in bench that passes at the first period and
# then gives no verdict, fails, crashes and hangs at the next four
RESET_PHASE_TEST := $(RESET_PHASE_BUILD)/test
RESET_PHASE_STAND_IN := $(RESET_PHASE_TEST)/stand_in_bench

test-reset-phase:
	mkdir -p $(RESET_PHASE_TEST)
	printf '%s\n' '#!/bin/sh' 'echo "[    0.001 us] reset_table: stand-in bench $$*"' 'case "$$*" in' \
	  '*period_ns=1.000*) echo "BENCH PASS" ;;' \
	  '*period_ns=1.004*) echo "[    0.002 us] BENCH FAIL reset_table: stand-in failure"; echo "BENCH FAIL reset_table: 1 failures" ;;' \
	  '*period_ns=1.006*) kill -SEGV $$$$ ;;' \
	  '*period_ns=1.008*) exec sleep 60 ;;' \
	  'esac' > $(RESET_PHASE_STAND_IN)
	chmod +x $(RESET_PHASE_STAND_IN)
	! python3 scripts/reset_phase.py --bench $(RESET_PHASE_STAND_IN) --work $(RESET_PHASE_TEST) --timeout 2 \
	  --periods "1.000:1.008:0.002" --run "+test=reset_table +seed=7" -j $(RESET_PHASE_JOBS) > $(RESET_PHASE_TEST)/reset_phase.log 2>&1
	grep '^reset_phase: MISS' $(RESET_PHASE_TEST)/reset_phase.log
	grep -q '^reset_phase: FAIL 4 of 5 runs' $(RESET_PHASE_TEST)/reset_phase.log
	for row in '1.000 +\S+ +PASS$$' '1.002 +\S+ +NO-VERDICT ' '1.004 +\S+ +FAIL .*stand-in failure' '1.006 +\S+ +CRASH ' '1.008 +\S+ +TIME-OUT '; do \
	  grep -q -E "^$$row" $(RESET_PHASE_TEST)/summary.txt || { echo "test-reset-phase: no row '$$row' in the table"; exit 1; }; \
	done
	@echo "test-reset-phase: the probe failed on a missing verdict, a failure, a crash and a time-out, and passed the one good run, as expected"
