# Kanawha-LDC group spacing at other lane counts

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LANES_BUILD ?= build/lanes
LANES_COUNTS ?= 24 16
# Verilator and its C++ build take at most this many threads
LANES_JOBS := 3
LANES_BAD := $(LANES_BUILD)/bad

.PHONY: lanes-spacing test-lanes-spacing

# Build the RTL at each lane count and check that groups start 225 cycles apart (also one of the own checks)
lanes_spacing_command = mkdir -p $(LANES_BUILD); \
	python3 scripts/lanes_spacing.py --rtl rtl $(foreach lanes,$(LANES_COUNTS),--lanes $(lanes)) \
	  --work $(LANES_BUILD) -j $(LANES_JOBS) 2>&1 | tee $(LANES_BUILD)/lanes_spacing.log

lanes-spacing:
	$(lanes_spacing_command)

# Output buffers of 16 and 8 beats at 24 lanes must fail on the spacing
test-lanes-spacing:
	rm -rf $(LANES_BAD)
	mkdir -p $(LANES_BAD)
	cp -r rtl $(LANES_BAD)/rtl
	patch -d $(LANES_BAD) -p1 --batch --forward < tests/cases/lanes_fixed_buffers.patch
	! python3 scripts/lanes_spacing.py --rtl $(LANES_BAD)/rtl --lanes 24 --work $(LANES_BAD) -j $(LANES_JOBS) \
	  > $(LANES_BAD)/lanes_spacing.log 2>&1
	grep -q '^lanes_spacing: LANES=24: built' $(LANES_BAD)/lanes_spacing.log
	grep '^lanes_spacing: MISS LANES=24 pass [0-9]* group [0-9]* starts [0-9]* cycles after the group before, not 225' \
	  $(LANES_BAD)/lanes_spacing.log
	grep '^lanes_spacing: LANES=24 FAIL' $(LANES_BAD)/lanes_spacing.log
	@echo "test-lanes-spacing: the run failed on the group spacing with 16 drive and 8 prediction beats at 24 lanes, as expected"
