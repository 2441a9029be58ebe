# Kanawha-LDC ECO 1 on the route_05 layout

ECO1_THREADS ?= 6
ECO1_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) $(REPORT_FILES) $(GDS_FILES) flow/common/image.py eco/eco1.tcl,$(FINISH_HASH))
ECO1_STAMP := $(ECO1_FLOW_BUILD)/eco1.$(ECO1_HASH)

.PHONY: eco1-final eco1-handoff

eco1-final: $(ECO1_STAMP)

# Edit, place and route on the signed-off database, then stream and report the result.
# The stage reads no netlist; the patched synthesis is built beside it for sign-off.
# A route that does not finish still leaves its database, GDS and reports for sign-off, and the stage fails.
$(ECO1_STAMP): | $(FINISH_STAMP) $(ECO1_SYNTH_STAMP)
	mkdir -p $(ECO1_FLOW_BUILD)/final
	rm -f $(ECO1_FLOW_BUILD)/eco1.[0-9a-f]* $(ECO1_FLOW_BUILD)/final.*
	status=0; \
	FLOW_BUILD_DIR=$(ECO1_FLOW_BUILD) FLOW_THREADS=$(ECO1_THREADS) $(OPENROAD) eco/eco1.tcl > $(ECO1_FLOW_BUILD)/eco1.log 2>&1 || status=1; \
	grep -E '^eco1:|DRT-0199|RSZ-00(32|34|38|39|51)|^\[ERROR' $(ECO1_FLOW_BUILD)/eco1.log || true; \
	[ -f $(ECO1_FLOW_BUILD)/final.def ] || { tail -20 $(ECO1_FLOW_BUILD)/eco1.log; exit 1; }; \
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ECO1_FLOW_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --top kanawha_ldc --allow-empty 'fakeram_256x(128|64)' \
	  --out $(ECO1_FLOW_BUILD)/final.gds > $(ECO1_FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(ECO1_FLOW_BUILD)/gds.log; exit 1; }; \
	grep -E 'ERROR|black box|wrote' $(ECO1_FLOW_BUILD)/gds.log; \
	$(PYTHON_EXE) scripts/layer_census.py $(ECO1_FLOW_BUILD)/final.gds --out $(ECO1_FLOW_BUILD)/final/layer_census.rst || status=1; \
	$(PYTHON_EXE) flow/common/gds_image.py $(ECO1_FLOW_BUILD)/final.gds $(ECO1_FLOW_BUILD)/final.png; \
	IMAGE_ODB=$(ECO1_FLOW_BUILD)/final.odb IMAGE_PNG=$(ECO1_FLOW_BUILD)/eco1_cells.png IMAGE_MARK='eco1_*' \
	  openroad -python -exit flow/common/image.py; \
	for corner in SS TT FF; do \
	  REPORT_ODB=$(ECO1_FLOW_BUILD)/final.odb REPORT_DIR=$(ECO1_FLOW_BUILD)/final/$$corner REPORT_CORNER=$$corner REPORT_TREE=1 \
	    REPORT_PARASITICS=extracted FLOW_BUILD_DIR=$(ECO1_FLOW_BUILD) \
	    $(OPENROAD) flow/kanawha_ldc/report.tcl > $(ECO1_FLOW_BUILD)/final/report_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW_BUILD)/final/report_$$corner.log; status=1; }; \
	  cat $(ECO1_FLOW_BUILD)/final/$$corner/summary.rpt; \
	done; \
	exit $$status
	touch $@

# Hand-off views of the ECO 1 layout, built and read back as for route_05
eco1-handoff: $(ECO1_STAMP)
	$(MAKE) handoff FLOW_BUILD=$(ECO1_FLOW_BUILD) HANDOFF_LAYOUT= HANDOFF_DIR=build/handoff_eco1
