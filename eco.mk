# Kanawha-LDC ECO 1 sources, synthesis and bench

ECO1_CONFIG := signoff/kanawha_ldc_eco1.toml
ECO1_BUILD := build/eco1
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_FLOW_BUILD := build/flow/kanawha_ldc_eco1
ECO1_CHECKS := build/eco1_checks
ECO1_PATCHES := $(sort $(wildcard eco/patches/*.patch))

# Files that the patches change, as their +++ lines name them
ECO1_PATCHED := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO1_PATCHES) /dev/null))
ECO1_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO1_PATCHES) /dev/null)
ECO1_COPIED := $(wildcard rtl/* tb/*) $(filter-out rtl/% tb/%,$(ECO1_PATCHED))

# Path of a source in the patched design: its copy if a patch changes it
eco1_source = $(if $(filter $(1),$(ECO1_PATCHED)),$(ECO1_SOURCES)/$(1),$(1))
ECO1_RTL_FILES := $(foreach file,$(RTL_FILES),$(call eco1_source,$(file)))

# The synthesis stamp hashes only the RTL and the patches that change it, so a bench patch
# alone does not synthesize again
ECO1_SOURCES_HASH := $(call stage_hash,$(ECO1_COPIED) $(ECO1_PATCHES) design.json eco.mk,$(ECO1_PATCHES))
ECO1_SYNTH_HASH := $(call stage_hash,$(RTL_FILES) $(ECO1_RTL_PATCHES) flow/kanawha_ldc/setup.tcl flow/kanawha_ldc/synth.tcl,$(ECO1_RTL_FILES))
ECO1_SOURCES_STAMP := $(ECO1_BUILD)/sources.$(ECO1_SOURCES_HASH)
ECO1_SYNTH_STAMP := $(ECO1_FLOW_BUILD)/synth.$(ECO1_SYNTH_HASH)

.PHONY: eco1-sources eco1-synth eco1-bench eco1-own-checks

eco1-sources: $(ECO1_SOURCES_STAMP)
eco1-synth: $(ECO1_SYNTH_STAMP)

# Write design.json with the path of each patched file replaced by its copy's
define eco1_design_program
import json
import sys

target_path, sources = sys.argv[1:3]
patched = set(sys.argv[3:])
with open("design.json") as original:
    design = json.load(original)
for group in (design, design["bench"]):
    group["files"] = [f"{sources}/{path}" if path in patched else path for path in group["files"]]
    for path in group["files"]:
        if path.startswith(sources):
            print(f"eco1-sources: {target_path} names {path}")
with open(target_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
endef
export eco1_design_program

# Copy the sources and apply every patch in name order
# A patch must apply exactly as written: fuzz 0, and a hunk that does not
# apply, or a patch that was applied already, stops the build.
$(ECO1_SOURCES_STAMP):
	rm -rf $(ECO1_SOURCES) $(ECO1_BUILD)/design.json $(ECO1_BUILD)/sources.[0-9a-f]*
	mkdir -p $(ECO1_SOURCES)
	if grep -H '^+++ ' $(ECO1_PATCHES) /dev/null | grep -v ':+++ b/'; then echo "eco1-sources: a patch names a file without the b/ prefix of patch -p1"; exit 1; fi
	for file in $(ECO1_PATCHED); do \
	  case $$file in rtl/*|tb/*|tests/*) ;; *) echo "eco1-sources: $$file is outside rtl/, tb/ and tests/"; exit 1;; esac; \
	  [ -f $$file ] || { echo "eco1-sources: $$file, which a patch changes, is not in the checkout"; exit 1; }; \
	done
	cp -r rtl tb $(ECO1_SOURCES)/
	for file in $(filter-out rtl/% tb/%,$(ECO1_PATCHED)); do cp --parents $$file $(ECO1_SOURCES)/; done
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-sources: $$patch"; \
	  patch -d $(ECO1_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    > $(ECO1_BUILD)/patch.log 2>&1 || { cat $(ECO1_BUILD)/patch.log; echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	  cat $(ECO1_BUILD)/patch.log; \
	  if grep -i -E 'fuzz|reject|failed' $(ECO1_BUILD)/patch.log; then echo "eco1-sources: $$patch does not apply cleanly"; exit 1; fi; \
	done
	python3 -c "$$eco1_design_program" $(ECO1_BUILD)/design.json $(ECO1_SOURCES) $(ECO1_PATCHED)
	touch $@

# Synthesize the patched RTL with the block's own script, as the flow's synthesis stage does
$(ECO1_SYNTH_STAMP): | $(ECO1_SOURCES_STAMP)
	mkdir -p $(ECO1_FLOW_BUILD)
	rm -f $(ECO1_FLOW_BUILD)/synth.[0-9a-f]*
	FLOW_BUILD_DIR=$(ECO1_FLOW_BUILD) RTL_FILES="$(abspath $(ECO1_RTL_FILES))" $(YOSYS) -c flow/kanawha_ldc/synth.tcl \
	  > $(ECO1_FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(ECO1_FLOW_BUILD)/synth.log; exit 1)
	cat $(ECO1_FLOW_BUILD)/synth/stat.txt
	touch $@

# Patched RTL bench through the sign-off command
eco1-bench: $(ECO1_SOURCES_STAMP)
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco1_bench

# Own checks of the ECO layout
# These are route_05's own checks with the patched design, plus the floorplan,
# strap and scan shift checks that the flow's stages run on route_05. The ECO
# leaves the chains as route_05 stitched them, so the shift simulation takes
# route_05's chain list.
eco1-own-checks: CHECKS_BUILD := $(ECO1_CHECKS)
eco1-own-checks: CHECK_FLOW_BUILD := $(ECO1_FLOW_BUILD)
eco1-own-checks: CHECK_DESIGN := $(ECO1_BUILD)/design.json
eco1-own-checks: RESET_X_BENCH := $(call eco1_source,tests/reset_x/reset_x_tb.sv)
eco1-own-checks: CHECK_SCAN_CHAINS := $(FLOW_BUILD)/scan_chains.txt
eco1-own-checks: $(ECO1_SOURCES_STAMP)
	mkdir -p $(CHECKS_BUILD)
	@$(call run_own_checks,eco1-own-checks,floorplan strap-occupancy vt-mix layer-census scan-shift clock-gate clock-gate-netlist reset-x)
