# Kanawha-LDC ECO stage on the routed layout

# The stamp follows the post-route database and the scripts that change it
ECO_HASH := $(call stage_hash,$(FLOW_COMMON) $(SDC_FILES) flow/kanawha_ldc/extract.tcl flow/kanawha_ldc/eco.tcl,$(POST_ROUTE_HASH))
ECO_STAMP := $(FLOW_BUILD)/eco.$(ECO_HASH)

.PHONY: eco

eco: $(ECO_STAMP)

# Repair and route again only what changed, and stop on a routing violation or an unrouted net
$(ECO_STAMP): | $(POST_ROUTE_STAMP)
	rm -f $(FLOW_BUILD)/eco.[0-9a-f]*
	$(OPENROAD) flow/kanawha_ldc/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || (grep -E '^eco:|DRT-0199|^\[ERROR' $(FLOW_BUILD)/eco.log; tail -20 $(FLOW_BUILD)/eco.log; exit 1)
	grep -E '^eco:|DRT-0199|RSZ-00(32|38|39|51)' $(FLOW_BUILD)/eco.log
	touch $@
