# Kanawha-LDC hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
# The views are built from $(FLOW_BUILD) after the flow has finished it. To build them from another
# finished database folder without running the flow, give FLOW_BUILD=folder HANDOFF_LAYOUT= on the command line.
HANDOFF_LAYOUT ?= $(FINISH_STAMP)
HANDOFF_ENV := FLOW_BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/kanawha_ldc.,gds v lvs.v lef spef func.sdc shift.sdc ss.lib tt.lib ff.lib) \
  $(HANDOFF_DIR)/reports/layer_census.rst $(HANDOFF_DIR)/reports/strap_occupancy.rpt $(HANDOFF_DIR)/reports/liberty_comparison.rpt

# Run a hand-off script into its log, print its own lines and keep its status
handoff_run = $(HANDOFF_ENV) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1); \
  grep -E '^handoff' $(HANDOFF_LOGS)/$(2).log

.PHONY: handoff handoff-views handoff-lef handoff-sdc handoff-liberty handoff-reports handoff-check test-handoff test-handoff-notch \
  handoff-pins pin-table-release test-pin-table

# Build every view, read each back, and fail on a missing or empty view
handoff: handoff-check
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: missing or empty view $$view"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "handoff: every view is in $(HANDOFF_DIR), made from $(FLOW_BUILD)"

# Netlists, parasitics and the abstract
handoff-views: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_DIR)/reports
	rm -f $(HANDOFF_VIEWS)
	$(call handoff_run,$(OPENROAD) flow/kanawha_ldc/handoff.tcl,views)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/kanawha_ldc.gds

handoff-lef: handoff-views
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/kanawha_ldc.abstract.lef --outline $(HANDOFF_WORK)/outline.txt \
	  --source $(FLOW_BUILD)/final.odb --out $(HANDOFF_DIR)/kanawha_ldc.lef

# Hold the new LEF to Release 1.2's pins, where the chip's top level is routed
PIN_TABLE := tests/cases/release_1.2_pins.tsv
PIN_TABLE_BUILD := build/pin_table

handoff-pins: handoff-lef
	python3 scripts/pin_table.py $(HANDOFF_DIR)/kanawha_ldc.lef --compare $(PIN_TABLE)

# Standalone constraints of each mode
handoff-sdc: handoff-views
	$(call handoff_run,HANDOFF_MODE=func $(OPENROAD) flow/kanawha_ldc/handoff_sdc.tcl,sdc_func)
	$(call handoff_run,HANDOFF_MODE=shift $(OPENROAD) flow/kanawha_ldc/handoff_sdc.tcl,sdc_shift)

# Timing models, one session a corner
handoff-liberty: handoff-sdc
	for corner in SS TT FF; do \
	  $(call handoff_run,HANDOFF_CORNER=$$corner $(OPENROAD) flow/kanawha_ldc/handoff_model.tcl,model_$$corner); \
	done

# Layer census of the GDS and strap occupancy of the final grid
handoff-reports: handoff-views
	$(PYTHON_EXE) scripts/layer_census.py $(HANDOFF_DIR)/kanawha_ldc.gds --out $(HANDOFF_DIR)/reports/layer_census.rst
	$(HANDOFF_ENV) CHECK_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) scripts/strap_occupancy.tcl 2>&1 | grep -v '^\[INFO ODB' > $(HANDOFF_DIR)/reports/strap_occupancy.rpt \
	  || (cat $(HANDOFF_DIR)/reports/strap_occupancy.rpt; exit 1)
	cat $(HANDOFF_DIR)/reports/strap_occupancy.rpt

# Read each view back in the tool that uses it
handoff-check: handoff-lef handoff-pins handoff-liberty handoff-reports
	@echo "handoff: netlist cells, simulation $$(grep -c -E '^ *(FILLER|DECAP|TAPCELL)' $(HANDOFF_DIR)/kanawha_ldc.v || true) physical-only, LVS $$(grep -c -E '^ *(FILLER|DECAP|TAPCELL)' $(HANDOFF_DIR)/kanawha_ldc.lvs.v) physical-only"
	! grep -q -E '^ *(FILLER|DECAP|TAPCELL)' $(HANDOFF_DIR)/kanawha_ldc.v
	grep -q -E '^ *(FILLER|DECAP|TAPCELL)' $(HANDOFF_DIR)/kanawha_ldc.lvs.v
	$(call handoff_run,HANDOFF_LEF=$(HANDOFF_DIR)/kanawha_ldc.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/kanawha_ldc.v \
	  HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt $(OPENROAD) flow/kanawha_ldc/handoff_check_lef.tcl,check_lef)
	$(PYTHON_EXE) scripts/handoff_check_layout.py --lef $(HANDOFF_DIR)/kanawha_ldc.lef --tech-lef $(PLATFORM_BUILD)/asap7_tech_7m.lef \
	  --gds $(HANDOFF_DIR)/kanawha_ldc.gds --netlist $(HANDOFF_DIR)/kanawha_ldc.v --outline $(HANDOFF_WORK)/outline.txt
	for check in func shift model; do \
	  $(call handoff_run,HANDOFF_CHECK=$$check sta -no_init -no_splash -exit flow/kanawha_ldc/handoff_check_sta.tcl,check_$$check); \
	  if grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/check_$$check.log; then echo "handoff: OpenSTA warned on the $$check views"; exit 1; fi; \
	done
	cat $(HANDOFF_DIR)/reports/liberty_comparison.rpt

# The abstract check must fail on a LEF with a pin removed and on one with an obstruction in the notch. It reads the views that make handoff built and
# rebuilds none, since rebuilding the LEF would first delete every other view.
test-handoff:
	@for view in $(HANDOFF_DIR)/kanawha_ldc.lef $(HANDOFF_DIR)/kanawha_ldc.v $(HANDOFF_WORK)/outline.txt; do \
	  if [ ! -s $$view ]; then echo "test-handoff: missing $$view; run make handoff first"; exit 1; fi; \
	done
	mkdir -p $(HANDOFF_DIR)/tests
	python3 tests/cases/handoff_lef_bad.py $(HANDOFF_DIR)/kanawha_ldc.lef $(HANDOFF_DIR)/tests/handoff_lef_bad.lef
	! $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/tests/handoff_lef_bad.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/kanawha_ldc.v \
	  HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt $(OPENROAD) flow/kanawha_ldc/handoff_check_lef.tcl > $(HANDOFF_DIR)/tests/handoff_lef_bad.log 2>&1
	grep -E '^handoff_check_lef: (MISS|FAIL)' $(HANDOFF_DIR)/tests/handoff_lef_bad.log
	grep -q '^handoff_check_lef: MISS pin drive_data\[5\] is missing from the LEF' $(HANDOFF_DIR)/tests/handoff_lef_bad.log
	python3 tests/cases/handoff_lef_notch_bad.py $(HANDOFF_DIR)/kanawha_ldc.lef $(HANDOFF_DIR)/tests/handoff_lef_notch_bad.lef
	! $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/tests/handoff_lef_notch_bad.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/kanawha_ldc.v \
	  HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt $(OPENROAD) flow/kanawha_ldc/handoff_check_lef.tcl > $(HANDOFF_DIR)/tests/handoff_lef_notch_bad.log 2>&1
	grep -E '^handoff_check_lef: (MISS|FAIL)' $(HANDOFF_DIR)/tests/handoff_lef_notch_bad.log
	grep -q '^handoff_check_lef: MISS obstruction on M3 .* reaches into the notch' $(HANDOFF_DIR)/tests/handoff_lef_notch_bad.log
	@echo "test-handoff: the abstract check failed on a LEF without drive_data[5] and on one with an M3 obstruction in the notch, as expected"

# The hand-off must stop on a layout whose notch obstruction starts inside the notch: the floorplan check's
# bad case, whose M3 obstruction starts 0.27 um in, stands as the final database
HANDOFF_NOTCH_TEST := $(FLOW_BUILD)/tests/handoff_notch
test-handoff-notch: test-floorplan-check
	rm -rf $(HANDOFF_NOTCH_TEST)
	mkdir -p $(HANDOFF_NOTCH_TEST)/views
	cp $(FLOW_BUILD)/tests/floorplan_bad.odb $(HANDOFF_NOTCH_TEST)/final.odb
	! FLOW_BUILD_DIR=$(HANDOFF_NOTCH_TEST) FLOW_THREADS=1 HANDOFF_DIR=$(HANDOFF_NOTCH_TEST)/views $(OPENROAD) flow/kanawha_ldc/handoff.tcl \
	  > $(HANDOFF_NOTCH_TEST)/handoff.log 2>&1
	grep -E 'handoff: the routing obstruction on M3 starts at .* not at the notch corner' $(HANDOFF_NOTCH_TEST)/handoff.log
	@if ls $(HANDOFF_NOTCH_TEST)/views/kanawha_ldc.* > /dev/null 2>&1; then echo "test-handoff-notch: views were written"; exit 1; fi
	@echo "test-handoff-notch: the hand-off stopped on an obstruction inside the notch before writing a view, as expected"

# Write the pin table again from Release 1.2's LEF, given as RELEASE_LEF, and compare that LEF with it
pin-table-release:
	$(if $(RELEASE_LEF),,$(error give RELEASE_LEF=the kanawha_ldc.lef of Release 1.2's hand-off))
	mkdir -p $(PIN_TABLE_BUILD)
	cp $(RELEASE_LEF) $(PIN_TABLE_BUILD)/release_1.2.lef
	python3 scripts/pin_table.py $(PIN_TABLE_BUILD)/release_1.2.lef --write $(PIN_TABLE) --origin "Release 1.2's LEF"
	python3 scripts/pin_table.py $(PIN_TABLE_BUILD)/release_1.2.lef --compare $(PIN_TABLE)

# The pin compare must pass on a LEF against its own table and fail on bad copies of that LEF.
# PIN_TABLE_LEF is the good LEF, by default the hand-off's, which this target does not build.
PIN_TABLE_LEF ?= $(HANDOFF_DIR)/kanawha_ldc.lef
PIN_TABLE_TESTS := $(PIN_TABLE_BUILD)/tests

test-pin-table: $(PLATFORM_STAMP)
	rm -rf $(PIN_TABLE_TESTS)
	mkdir -p $(PIN_TABLE_TESTS)
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) --write $(PIN_TABLE_TESTS)/good.tsv --origin "the LEF under test"
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) --compare $(PIN_TABLE_TESTS)/good.tsv
	for case in moved_removed extra_resized truncated malformed; do \
	  echo "test-pin-table: case $$case"; \
	  python3 tests/cases/pin_table_bad.py $(PIN_TABLE_LEF) --case $$case --tracks $(PLATFORM_BUILD)/make_tracks.tcl \
	    --out $(PIN_TABLE_TESTS)/$$case.lef --expected $(PIN_TABLE_TESTS)/$$case.expected; \
	  if python3 scripts/pin_table.py $(PIN_TABLE_TESTS)/$$case.lef --compare $(PIN_TABLE_TESTS)/good.tsv > $(PIN_TABLE_TESTS)/$$case.log 2>&1; then \
	    cat $(PIN_TABLE_TESTS)/$$case.log; echo "test-pin-table: the compare passed the $$case LEF"; exit 1; \
	  fi; \
	  grep -E '^pin_table: (MISSING|EXTRA|CHANGED|FAIL)' $(PIN_TABLE_TESTS)/$$case.log | tee $(PIN_TABLE_TESTS)/$$case.found; \
	  diff <(sort $(PIN_TABLE_TESTS)/$$case.expected) <(sort $(PIN_TABLE_TESTS)/$$case.found); \
	done
	@echo "test-pin-table: case empty_table"
	grep -v -P '^pin\t' $(PIN_TABLE_TESTS)/good.tsv > $(PIN_TABLE_TESTS)/empty_table.tsv
	! python3 scripts/pin_table.py $(PIN_TABLE_LEF) --compare $(PIN_TABLE_TESTS)/empty_table.tsv > $(PIN_TABLE_TESTS)/empty_table.log 2>&1
	grep -x 'pin_table: FAIL, $(PIN_TABLE_TESTS)/empty_table.tsv has no pins' $(PIN_TABLE_TESTS)/empty_table.log
	@echo "test-pin-table: the compare failed on every bad LEF and the empty table with the expected lines"
