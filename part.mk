# Kanawha-LDC runs for the 891 MHz part

PART_PERIOD_NS ?= 1.122
PART_PERIOD_PS := $(shell python3 -c 'print(round($(PART_PERIOD_NS) * 1000))')
PART_BUILD ?= build/part_891
PART_JOBS ?= 4

.PHONY: part-891 part-891-rtl part-891-netlist part-891-timing test-part-891-timing

# The bench's runs and the clock-gate check on the RTL and the final netlist, and the final layout's timing, at the part's period
part-891: part-891-rtl part-891-netlist part-891-timing
	@echo "part-891: every run passed at $(PART_PERIOD_NS) ns"

# The own checks run these two commands too
part_891_rtl_command = mkdir -p $(PART_BUILD) && python3 scripts/clock_gate_sim.py --period $(PART_PERIOD_NS) \
	--work $(PART_BUILD)/rtl -j $(PART_JOBS) 2>&1 | tee $(PART_BUILD)/rtl.log
part_891_netlist_command = mkdir -p $(PART_BUILD) && python3 scripts/clock_gate_sim.py --period $(PART_PERIOD_NS) \
	--netlist $(FLOW_BUILD)/final.v --work $(PART_BUILD)/final -j $(PART_JOBS) 2>&1 | tee $(PART_BUILD)/final.log

part-891-rtl:
	$(part_891_rtl_command)

part-891-netlist: $(FINISH_STAMP)
	$(part_891_netlist_command)

# Setup and hold of the hand-off's flat netlist and parasitics at SS and FF, one corner a session.
# It reads the views that make handoff built, and fails when they are missing.
part-891-timing:
	mkdir -p $(PART_BUILD)
	for view in v spef func.sdc; do \
	  test -s $(HANDOFF_DIR)/kanawha_ldc.$$view || { echo "part-891: no $(HANDOFF_DIR)/kanawha_ldc.$$view; run make handoff first"; exit 1; }; \
	done
	for corner in SS FF; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=period HANDOFF_CORNER=$$corner HANDOFF_PERIOD_PS=$(PART_PERIOD_PS) \
	    sta -no_init -no_splash -exit flow/kanawha_ldc/handoff_check_sta.tcl > $(PART_BUILD)/timing_$$corner.log 2>&1 \
	    || (tail -20 $(PART_BUILD)/timing_$$corner.log; exit 1); \
	  grep -E '^handoff_check_sta' $(PART_BUILD)/timing_$$corner.log; \
	  if grep -E '^(Warning|Error)' $(PART_BUILD)/timing_$$corner.log; then echo "part-891: OpenSTA warned at $$corner"; exit 1; fi; \
	  awk '/^handoff_check_sta: .* worst slack / { found++; if ($$(NF-1) + 0 < 0) { bad = 1 } } END { exit (bad || found != 2) }' $(PART_BUILD)/timing_$$corner.log \
	    || { echo "part-891: negative or missing slack at $$corner and $(PART_PERIOD_NS) ns"; exit 1; }; \
	done | tee $(PART_BUILD)/timing.log

# The timing run must fail on the built hand-off at a period that it cannot meet
test-part-891-timing:
	! $(MAKE) --no-print-directory part-891-timing PART_PERIOD_NS=0.800 PART_BUILD=$(PART_BUILD)/test > $(PART_BUILD)/test.log 2>&1
	grep -E 'part-891: negative or missing slack at SS and 0.800 ns' $(PART_BUILD)/test.log
	@echo "test-part-891-timing: the timing run failed at 0.800 ns, as expected"
