# Kanawha-LDC timing analysis by class

SPEED_STAGE ?= cts
SPEED_SLACK_MAX ?= 60
SPEED_THREADS ?= 1
SPEED_OUT := $(FLOW_BUILD)/speed/$(SPEED_STAGE)

.PHONY: speed-paths hold-buffers

# Setup paths at SS by class, with the worst path of each, on a stage's database (final reads the SS extraction)
speed-paths:
	SPEED_DIR=$(SPEED_OUT) SPEED_STAGE=$(SPEED_STAGE) SPEED_ODB=$(FLOW_BUILD)/$(SPEED_STAGE).odb SPEED_SLACK_MAX=$(SPEED_SLACK_MAX) \
	  $(if $(filter final,$(SPEED_STAGE)),SPEED_SPEF=$(FLOW_BUILD)/final/SS/kanawha_ldc.spef) \
	  FLOW_BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=$(SPEED_THREADS) $(OPENROAD) scripts/speed_paths.tcl > $(FLOW_BUILD)/speed_$(SPEED_STAGE).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/speed_$(SPEED_STAGE).log; exit 1)
	cat $(SPEED_OUT)/summary.rpt

# Hold buffers of the clock-tree stage by the endpoints that they reach
hold-buffers:
	HOLD_DIR=$(FLOW_BUILD)/hold_buffers HOLD_ODB=$(FLOW_BUILD)/cts.odb FLOW_BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=$(SPEED_THREADS) \
	  $(OPENROAD) scripts/hold_buffers.tcl > $(FLOW_BUILD)/hold_buffers.log 2>&1 || (tail -20 $(FLOW_BUILD)/hold_buffers.log; exit 1)
	cat $(FLOW_BUILD)/hold_buffers/summary.rpt
