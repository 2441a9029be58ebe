# Kanawha-LDC ECO route tests

ECO_ROUTE_BUILD := build/eco_route
ECO_ROUTE_THREADS := 4
ECO_ROUTE_OPENROAD := openroad -no_init -no_splash -exit
FLOW_BUILD ?= build/flow/kanawha_ldc
ECO_ROUTE_START := $(FLOW_BUILD)/post_route.odb
# A layout with nothing left to repair: the ECO stage's own result
ECO_ROUTE_CLEAN := $(FLOW_BUILD)/eco.odb

# Copy the post-route layout, or another given one, into a fresh test folder
eco_route_start = rm -rf $(ECO_ROUTE_BUILD)/$(1); mkdir -p $(ECO_ROUTE_BUILD)/$(1); cp $(or $(2),$(ECO_ROUTE_START)) $(ECO_ROUTE_BUILD)/$(1)/post_route.odb

# Run an OpenROAD script on a test folder into a log: folder, script, log
eco_route_run = FLOW_BUILD_DIR=$(ECO_ROUTE_BUILD)/$(1) FLOW_THREADS=$(ECO_ROUTE_THREADS) $(ECO_ROUTE_OPENROAD) $(2) > $(ECO_ROUTE_BUILD)/$(1)/$(3) 2>&1

# Extract a test folder's post-route layout and slow its worst clk_core path past the setup limit: folder
eco_route_slow_path = EXTRACT_ODB=$(ECO_ROUTE_BUILD)/$(1)/post_route.odb EXTRACT_SPEF=$(ECO_ROUTE_BUILD)/$(1)/start.spef \
  $(call eco_route_run,$(1),flow/kanawha_ldc/extract.tcl,extract.log) || (tail -20 $(ECO_ROUTE_BUILD)/$(1)/extract.log; exit 1); \
  ECO_ROUTE_SPEF=$(ECO_ROUTE_BUILD)/$(1)/start.spef \
  $(call eco_route_run,$(1),tests/cases/eco_route_slow_path.tcl,edit.log) || (tail -20 $(ECO_ROUTE_BUILD)/$(1)/edit.log; exit 1)

.PHONY: test-eco-route test-eco-route-bad test-eco-route-unrouted test-eco-route-clean test-eco-route-buffers test-eco-route-stage \
  test-eco-route-markers test-eco-route-carried-markers

# Every ECO route test, three detailed routes among them (about an hour on four threads)
test-eco-route: test-eco-route-bad test-eco-route-unrouted test-eco-route-clean test-eco-route-buffers test-eco-route-stage \
  test-eco-route-markers test-eco-route-carried-markers

# The clock checks must count a wire at the default spacing to a clock wire, name a clock wire that changed,
# and report a layout without rules as not measured
test-eco-route-bad: $(ECO_ROUTE_START)
	$(call eco_route_start,bad)
	$(call eco_route_run,bad,tests/cases/eco_route_bad.tcl,test.log) || (tail -20 $(ECO_ROUTE_BUILD)/bad/test.log; exit 1)
	grep '^eco_route_bad:' $(ECO_ROUTE_BUILD)/bad/test.log
	grep -q '^eco_route_bad: every bad input was caught' $(ECO_ROUTE_BUILD)/bad/test.log
	@echo "test-eco-route-bad: the clock checks caught every bad input as expected"

# The ECO stage must stop on an unrouted net and write no layout
test-eco-route-unrouted: $(ECO_ROUTE_START)
	$(call eco_route_start,unrouted)
	$(call eco_route_run,unrouted,tests/cases/eco_route_unrouted.tcl,edit.log) || (tail -20 $(ECO_ROUTE_BUILD)/unrouted/edit.log; exit 1)
	grep '^eco_route_unrouted:' $(ECO_ROUTE_BUILD)/unrouted/edit.log
	! $(call eco_route_run,unrouted,flow/kanawha_ldc/eco.tcl,eco.log)
	grep -q 'eco: the post-route layout has unrouted nets' $(ECO_ROUTE_BUILD)/unrouted/eco.log
	test ! -e $(ECO_ROUTE_BUILD)/unrouted/eco.odb
	@echo "test-eco-route-unrouted: the ECO stage stopped on the unrouted net as expected"

# With nothing to repair, the ECO stage must pass the post-route layout on unchanged.
# The ECO stage's own result stands in for a post-route layout that meets the stage's setup target.
test-eco-route-clean: $(ECO_ROUTE_CLEAN)
	$(call eco_route_start,clean,$(ECO_ROUTE_CLEAN))
	$(call eco_route_run,clean,flow/kanawha_ldc/eco.tcl,eco.log) || (tail -20 $(ECO_ROUTE_BUILD)/clean/eco.log; exit 1)
	grep '^eco:' $(ECO_ROUTE_BUILD)/clean/eco.log
	cmp $(ECO_ROUTE_BUILD)/clean/post_route.odb $(ECO_ROUTE_BUILD)/clean/eco.odb
	@echo "test-eco-route-clean: the post-route layout passed on unchanged as expected"

# Six buffers beside the clock tree, routed with the clock rules off: no marker and every clock wire restored
test-eco-route-buffers: $(ECO_ROUTE_START)
	$(call eco_route_start,buffers)
	$(call eco_route_run,buffers,tests/cases/eco_route_buffers.tcl,test.log) || (grep '^eco_route_buffers:' $(ECO_ROUTE_BUILD)/buffers/test.log; tail -20 $(ECO_ROUTE_BUILD)/buffers/test.log; exit 1)
	grep -E '^eco_route_buffers:|DRT-0199' $(ECO_ROUTE_BUILD)/buffers/test.log
	cat $(ECO_ROUTE_BUILD)/buffers/route/clock_spacing.rpt

# A path slowed past its setup limit, which the ECO stage must repair and route
test-eco-route-stage: $(ECO_ROUTE_START)
	$(call eco_route_start,stage)
	$(call eco_route_slow_path,stage)
	grep '^eco_route_slow_path:' $(ECO_ROUTE_BUILD)/stage/edit.log
	$(call eco_route_run,stage,flow/kanawha_ldc/eco.tcl,eco.log) || (grep -E '^eco:|^\[ERROR' $(ECO_ROUTE_BUILD)/stage/eco.log; tail -20 $(ECO_ROUTE_BUILD)/stage/eco.log; exit 1)
	grep -E '^eco:|DRT-0199' $(ECO_ROUTE_BUILD)/stage/eco.log
	grep -q '^eco: [0-9]* rerouted signal wires closer to a clock wire' $(ECO_ROUTE_BUILD)/stage/eco.log
	test -s $(ECO_ROUTE_BUILD)/stage/eco.odb
	! cmp -s $(ECO_ROUTE_BUILD)/stage/post_route.odb $(ECO_ROUTE_BUILD)/stage/eco.odb
	@echo "test-eco-route-stage: the ECO stage repaired, routed and measured the changes"

# The slow path again, with the detailed route held to two iterations so that it leaves markers: the ECO stage must
# write its own layout with them, filled, and never the post-route layout in its place
test-eco-route-markers: $(ECO_ROUTE_START)
	$(call eco_route_start,markers)
	$(call eco_route_slow_path,markers)
	cp $(ECO_ROUTE_BUILD)/markers/post_route.odb $(ECO_ROUTE_BUILD)/markers/edited.odb
	$(call eco_route_run,markers,tests/cases/eco_route_markers.tcl,eco.log) || (grep -E '^eco|^\[ERROR' $(ECO_ROUTE_BUILD)/markers/eco.log; tail -20 $(ECO_ROUTE_BUILD)/markers/eco.log; exit 1)
	grep -E '^eco|DRT-0199' $(ECO_ROUTE_BUILD)/markers/eco.log
	grep -q '^eco_route_markers: detailed_route held' $(ECO_ROUTE_BUILD)/markers/eco.log
	grep -q '^eco: WARNING: the incremental route left [1-9][0-9]* markers' $(ECO_ROUTE_BUILD)/markers/eco.log
	grep -q '^eco: WARNING: eco.odb carries [1-9][0-9]* router markers on to the finish stage and sign-off' $(ECO_ROUTE_BUILD)/markers/eco.log
	grep -q '^eco: [0-9]* rerouted signal wires closer to a clock wire' $(ECO_ROUTE_BUILD)/markers/eco.log
	grep -q 'DPL-0001\] Placed [1-9][0-9]* filler instances' $(ECO_ROUTE_BUILD)/markers/eco.log
	test -s $(ECO_ROUTE_BUILD)/markers/eco/drc_eco.rpt
	test -s $(ECO_ROUTE_BUILD)/markers/eco.odb
	! cmp -s $(ECO_ROUTE_BUILD)/markers/edited.odb $(ECO_ROUTE_BUILD)/markers/eco.odb
	@echo "test-eco-route-markers: the ECO stage wrote its own layout with the route's markers, filled, as expected"

# With nothing to repair but a marker left by the post-route route, the ECO stage must route the layout again
test-eco-route-carried-markers: $(ECO_ROUTE_CLEAN)
	$(call eco_route_start,carried,$(ECO_ROUTE_CLEAN))
	mkdir -p $(ECO_ROUTE_BUILD)/carried/post_route
	cp tests/cases/eco_route_carried_markers.rpt $(ECO_ROUTE_BUILD)/carried/post_route/drc_eco.rpt
	$(call eco_route_run,carried,flow/kanawha_ldc/eco.tcl,eco.log) || (grep -E '^eco|^\[ERROR' $(ECO_ROUTE_BUILD)/carried/eco.log; tail -20 $(ECO_ROUTE_BUILD)/carried/eco.log; exit 1)
	grep -E '^eco:|DRT-0199' $(ECO_ROUTE_BUILD)/carried/eco.log
	grep -q '^eco: the post-route layout carries 2 router markers' $(ECO_ROUTE_BUILD)/carried/eco.log
	grep -q '^eco: post_route.odb carries 2 router markers, so the stage routes it again' $(ECO_ROUTE_BUILD)/carried/eco.log
	grep -q '^eco: detailed route left 0 markers' $(ECO_ROUTE_BUILD)/carried/eco.log
	! grep -q '^eco: nothing to repair' $(ECO_ROUTE_BUILD)/carried/eco.log
	@echo "test-eco-route-carried-markers: the ECO stage routed the layout again for the carried markers, as expected"
