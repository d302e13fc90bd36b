ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/registers.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := tpg_quadrant
BUILD_2_0 ?= $(ROOT)/build/flow_2_0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD = $(BUILD_2_0)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
export ROOT DESIGN PLATFORM_DIR THREADS FLOW_BUILD

# SOURCES
# Release 2.0 builds from the project's own sources, as the root design description lists them.
# Synthesis builds no assertion, so the checkers under rtl/checks/ are left out of its list.
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
RTL_FILES := $(filter-out rtl/checks/%,$(DESIGN_FILES))

# INPUTS
SCRIPTS := $(ROOT)/flow/2_0
FLOW_FILES := $(ROOT)/flow/release_2_0.mk $(ROOT)/tools/tools.mk $(ROOT)/tools/registers.mk
SDC_FILES := $(addprefix $(ROOT)/constraints/,common.sdc func.sdc shift.sdc capture.sdc)
LAYOUT_FILES := $(FLOW_FILES) $(SCRIPTS)/settings.tcl $(SCRIPTS)/checks.tcl
SPARE_FILES := $(SCRIPTS)/spare_settings.tcl

SYNTH_INPUTS := $(addprefix $(ROOT)/,$(RTL_FILES)) $(ROOT)/design.json $(SDC_FILES) $(ROOT)/tools/synth.tcl $(FLOW_FILES)
FLOORPLAN_INPUTS := $(BUILD_2_0)/synth/$(DESIGN).v $(LAYOUT_FILES) $(SDC_FILES) \
	$(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl $(ROOT)/scripts/floorplan.py
PDN_INPUTS := $(BUILD_2_0)/floorplan/$(DESIGN).odb $(LAYOUT_FILES) $(SCRIPTS)/pdn.tcl
PLACE_INPUTS := $(BUILD_2_0)/pdn/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl
IR_INPUTS := $(BUILD_2_0)/place/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SCRIPTS)/ir.tcl
EQUIV_INPUTS := $(BUILD_2_0)/synth/$(DESIGN).v $(BUILD_2_0)/synth/reference.v $(ROOT)/tools/equivalence/job.yaml $(FLOW_FILES)
SPARES_INPUTS := $(BUILD_2_0)/place/$(DESIGN).odb $(LAYOUT_FILES) $(SPARE_FILES) $(SCRIPTS)/spares.tcl
CTS_INPUTS := $(BUILD_2_0)/spares/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SCRIPTS)/cts.tcl
ROUTE_INPUTS := $(BUILD_2_0)/cts/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SCRIPTS)/route.tcl
FINAL_INPUTS := $(BUILD_2_0)/route/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SCRIPTS)/final.tcl \
	$(SCRIPTS)/extract.tcl $(SCRIPTS)/final_timing.tcl
SPARE_LIST_INPUTS := $(BUILD_2_0)/final/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(SPARE_FILES) $(SCRIPTS)/spare_list.tcl

# STAGE RUNNER
# $(call stage,NAME,INPUTS,COMMAND,RESULT)
# A stage is skipped when its result exists and the sha256 of its inputs, thread count, kit and tool
# versions equals the sum that it wrote when it last finished.
define stage
@mkdir -p $(BUILD_2_0)/$(1)
@sum=$$({ echo "$(THREADS) $(PLATFORM_DIR) $(TOOL_VERSIONS) $(OPENROAD_VERSION)"; sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64); \
if [ -s $(4) ] && [ "$$(cat $(BUILD_2_0)/$(1)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	echo "$(1): inputs unchanged, kept $(4)"; \
else \
	rm -f $(BUILD_2_0)/$(1)/inputs.sha256; \
	echo "$(1): running, log in $(BUILD_2_0)/$(1)/$(1).log"; \
	start=$$(date +%s); \
	if (cd $(ROOT) && $(3)) > $(BUILD_2_0)/$(1)/$(1).log 2>&1; then \
		echo "$$sum" > $(BUILD_2_0)/$(1)/inputs.sha256; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(BUILD_2_0)/$(1)/$(1).log; \
		echo "$(1): FAILED, see $(BUILD_2_0)/$(1)/$(1).log"; \
		exit 1; \
	fi; \
fi
endef

.PHONY: synth floorplan pdn place ir equiv equiv-place spares cts route final gds spare-list clean

# STAGES
synth:
	$(call stage,synth,$(SYNTH_INPUTS),STAGE_DIR=$(BUILD_2_0)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN),$(BUILD_2_0)/synth/$(DESIGN).v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(call PNR_RUN,flow/2_0/floorplan.tcl) \
		&& CHECK_STAGE=floorplan $(call PNR_RUN,flow/2_0/checks.tcl),$(BUILD_2_0)/floorplan/$(DESIGN).odb)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(call PNR_RUN,flow/2_0/pdn.tcl) \
		&& CHECK_STAGE=pdn $(call PNR_RUN,flow/2_0/checks.tcl),$(BUILD_2_0)/pdn/$(DESIGN).odb)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(call PNR_RUN,flow/2_0/place.tcl) \
		&& CHECK_STAGE=place $(call PNR_RUN,flow/2_0/checks.tcl),$(BUILD_2_0)/place/$(DESIGN).def)

# Static drop on the placed design, at the stated SRAM powers.
ir: place
	$(call stage,ir_place,$(IR_INPUTS),IR_STAGE=place $(call PNR_RUN,flow/2_0/ir.tcl),$(BUILD_2_0)/ir_place/ir.rpt)

# EQUIVALENCE
# The checker runs in the real path of the build folder.
EQUIV_DIR = $(shell mkdir -p $(BUILD_2_0)/equiv && cd $(BUILD_2_0)/equiv && pwd -P)

equiv: synth
	$(call stage,equiv,$(EQUIV_INPUTS),$(call EQUIV_RUN,$(EQUIV_DIR),$(BUILD_2_0)/synth/$(DESIGN).v,$(BUILD_2_0)/synth),$(EQUIV_DIR)/report.json)

# SPARE CELLS
# Fixed groups on the placed design, ahead of the clock tree.
spares: place
	$(call stage,spares,$(SPARES_INPUTS),$(call PNR_RUN,flow/2_0/spares.tcl),$(BUILD_2_0)/spares/$(DESIGN).odb)

# The netlist of the spares stage, the last before the clock tree, with scan, repair and spare cells,
# against the RTL in mode func.
EQUIV_PLACE_DIR = $(shell mkdir -p $(BUILD_2_0)/equiv_place && cd $(BUILD_2_0)/equiv_place && pwd -P)

equiv-place: spares
	$(call stage,equiv_place,$(BUILD_2_0)/spares/$(DESIGN).v $(addprefix $(ROOT)/,$(RTL_FILES)) $(BUILD_2_0)/synth/$(DESIGN).v \
		$(ROOT)/tools/equivalence/job.yaml $(ROOT)/scripts/remove_output.py $(FLOW_FILES),\
		$(call EQUIV_LAYOUT_RUN,$(EQUIV_PLACE_DIR),$(BUILD_2_0)/spares/$(DESIGN).v,$(addprefix $(ROOT)/,$(RTL_FILES)),\
		$(BUILD_2_0)/synth/stages),$(EQUIV_PLACE_DIR)/report.json)

# CLOCK TREE, ROUTING AND GDS
# $(call EXTRACT_RUN,DEF,SPEF), OpenROAD's extraction, as at sign-off.
EXTRACT_RUN = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_init -no_splash -threads $(THREADS) -exit flow/2_0/extract.tcl

cts: spares
	$(call stage,cts,$(CTS_INPUTS),$(call PNR_RUN,flow/2_0/cts.tcl),$(BUILD_2_0)/cts/$(DESIGN).odb)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(call PNR_RUN,flow/2_0/route.tcl),$(BUILD_2_0)/route/$(DESIGN).odb)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(call PNR_RUN,flow/2_0/final.tcl) \
		&& $(call EXTRACT_RUN,$(BUILD_2_0)/final/$(DESIGN).def,$(BUILD_2_0)/final/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/2_0/final_timing.tcl),$(BUILD_2_0)/final/$(DESIGN).def)

# The SRAMs have no layout in the kit and stay empty cells, which sign-off takes as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_INPUTS := $(BUILD_2_0)/final/$(DESIGN).def $(ROOT)/scripts/gds_merge.py $(FLOW_FILES)

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD_2_0)/final/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(BUILD_2_0)/final/$(DESIGN).gds,$(BUILD_2_0)/final/$(DESIGN).gds)

# SPARE LIST
# The nearest ungated and gated clock leaf of every spare flop, on the final database.
spare-list: final
	$(call stage,spare_list,$(SPARE_LIST_INPUTS),SPARE_LIST_STAGE=final $(call PNR_RUN,flow/2_0/spare_list.tcl),$(BUILD_2_0)/spare_list/spares.csv)

clean:
	rm -rf $(BUILD_2_0)
