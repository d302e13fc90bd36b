ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := tpg_quadrant
BUILD ?= $(ROOT)/build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
FLOW_BUILD = $(BUILD)
export ROOT DESIGN PLATFORM_DIR THREADS RTL_FILES FLOW_BUILD

# INPUTS
FLOW_FILES := $(ROOT)/flow/Makefile $(ROOT)/tools/tools.mk
SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc)
LAYOUT_FILES := $(FLOW_FILES) $(ROOT)/flow/settings.tcl $(ROOT)/flow/checks.tcl

SYNTH_INPUTS := $(addprefix $(ROOT)/,$(RTL_FILES)) $(ROOT)/design.json $(SDC_FILES) $(ROOT)/tools/synth.tcl $(FLOW_FILES)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/flow/floorplan.tcl $(ROOT)/flow/scan_swap.tcl $(ROOT)/scripts/floorplan.py
PDN_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_FILES) $(ROOT)/flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/pdn/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/place.tcl
IR_INPUTS := $(BUILD)/place/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/ir.tcl
EQUIV_INPUTS := $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/reference.v $(ROOT)/tools/equivalence/job.yaml $(FLOW_FILES)

# STAGE RUNNER
# $(call stage,NAME,INPUTS,COMMAND,RESULT)
# A stage is skipped when its result exists and the sha256 of its inputs, thread count, kit and tool
# versions equals the sum that it wrote when it last finished. Dates play no part, so a touched file
# costs nothing.
define stage
@mkdir -p $(BUILD)/$(1)
@sum=$$({ echo "$(THREADS) $(PLATFORM_DIR) $(TOOL_VERSIONS)"; sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64); \
if [ -s $(4) ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	echo "$(1): inputs unchanged, kept $(4)"; \
else \
	rm -f $(BUILD)/$(1)/inputs.sha256; \
	echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	if (cd $(ROOT) && $(3)) > $(BUILD)/$(1)/$(1).log 2>&1; then \
		echo "$$sum" > $(BUILD)/$(1)/inputs.sha256; \
		echo "$(1): done"; \
	else \
		tail -n 40 $(BUILD)/$(1)/$(1).log; \
		echo "$(1): FAILED, see $(BUILD)/$(1)/$(1).log"; \
		exit 1; \
	fi; \
fi
endef

.PHONY: synth floorplan pdn place ir equiv clean

# STAGES
synth:
	$(call stage,synth,$(SYNTH_INPUTS),STAGE_DIR=$(BUILD)/synth $(SYNTH_RUN),$(BUILD)/synth/$(DESIGN).v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(call PNR_RUN,flow/floorplan.tcl) && CHECK_STAGE=floorplan $(call PNR_RUN,flow/checks.tcl),$(BUILD)/floorplan/$(DESIGN).odb)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(call PNR_RUN,flow/pdn.tcl) && CHECK_STAGE=pdn $(call PNR_RUN,flow/checks.tcl),$(BUILD)/pdn/$(DESIGN).odb)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(call PNR_RUN,flow/place.tcl) && CHECK_STAGE=place $(call PNR_RUN,flow/checks.tcl),$(BUILD)/place/$(DESIGN).def)

# Static drop on the placed design, at the stated SRAM powers.
ir: place
	$(call stage,ir,$(IR_INPUTS),$(call PNR_RUN,flow/ir.tcl),$(BUILD)/ir/ir.rpt)

# EQUIVALENCE
# The mapped netlist against the RTL, in the real path of the build folder.
EQUIV_DIR = $(shell mkdir -p $(BUILD)/equiv && cd $(BUILD)/equiv && pwd -P)

equiv: synth
	$(call stage,equiv,$(EQUIV_INPUTS),$(call EQUIV_RUN,$(EQUIV_DIR),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/synth),$(BUILD)/equiv/report.json)

clean:
	rm -rf $(BUILD)
