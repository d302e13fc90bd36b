ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := tpg_quadrant
BUILD ?= $(ROOT)/build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD = $(BUILD)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
export ROOT DESIGN PLATFORM_DIR THREADS FLOW_BUILD

# SOURCES
# The project's sources are those of release 2.0. Releases 1.0 and 1.1 are built from a copy of them in
# which eco/release_1_0.patch restores the release 1.0 sources, and their stages read the RTL list from
# the copy's design description, which names the copies by their path from the project's root.
SOURCE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
RELEASE_SOURCES := $(addprefix $(ROOT)/,$(SOURCE_FILES)) $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/model/*.py) \
	$(shell find $(ROOT)/tests/cases -type f | sort) $(ROOT)/tests/test_model.py $(ROOT)/design.json
R10_PATCH := $(ROOT)/eco/release_1_0.patch
R10_DIR = $(BUILD)/release_1_0
R10_PREFIX = $(shell realpath -m --relative-to=$(ROOT) $(R10_DIR))
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R10_DIR)/design.json'))['files']))")

# INPUTS
FLOW_FILES := $(ROOT)/flow/Makefile $(ROOT)/tools/tools.mk
SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc)
LAYOUT_FILES := $(FLOW_FILES) $(ROOT)/flow/settings.tcl $(ROOT)/flow/checks.tcl

SYNTH_INPUTS = $(addprefix $(ROOT)/,$(RTL_FILES)) $(R10_DIR)/design.json $(SDC_FILES) $(ROOT)/tools/synth.tcl $(FLOW_FILES)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/flow/floorplan.tcl $(ROOT)/flow/scan_swap.tcl $(ROOT)/scripts/floorplan.py
PDN_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_FILES) $(ROOT)/flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/pdn/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/place.tcl $(ROOT)/flow/scan_stitch.tcl
IR_INPUTS := $(BUILD)/place/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/ir.tcl
EQUIV_INPUTS := $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/reference.v $(ROOT)/tools/equivalence/job.yaml $(FLOW_FILES)

# STAGE RUNNER
# $(call stage,NAME,INPUTS,COMMAND,RESULT)
# A stage is skipped when its result exists and the sha256 of its inputs, thread count, kit and tool
# versions equals the sum that it wrote when it last finished. Dates play no part, so a touched file
# costs nothing.
define stage
@mkdir -p $(BUILD)/$(1)
@sum=$$({ echo "$(THREADS) $(PLATFORM_DIR) $(TOOL_VERSIONS) $(OPENROAD_VERSION)"; sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64); \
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

.PHONY: source-1.0 synth floorplan pdn place ir equiv clean

# RELEASE 1.0 SOURCES
source-1.0:
	$(call stage,release_1_0,$(RELEASE_SOURCES) $(R10_PATCH) $(ROOT)/scripts/eco_source.py $(FLOW_FILES),\
		python3 scripts/eco_source.py --patch $(R10_PATCH) --out $(R10_DIR) --prefix $(R10_PREFIX) --cases-in-test \
		rtl tb model tests/cases tests/test_model.py design.json,$(R10_DIR)/design.json)

# STAGES
synth: source-1.0
	$(call stage,synth,$(SYNTH_INPUTS),STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN),$(BUILD)/synth/$(DESIGN).v)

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

# CLOCK TREE, ROUTING AND GDS
CTS_INPUTS := $(BUILD)/place/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/cts.tcl
ROUTE_INPUTS := $(BUILD)/cts/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/route.tcl
ECO_INPUTS := $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/flow/extract.tcl $(ROOT)/flow/eco.tcl
FINAL_INPUTS := $(BUILD)/eco/$(DESIGN).odb $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/flow/final.tcl \
	$(ROOT)/flow/extract.tcl $(ROOT)/flow/final_timing.tcl

# The routed design's parasitics come from OpenROAD's extraction, as at sign-off.
# $(call EXTRACT_RUN,DEF,SPEF)
EXTRACT_RUN = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl

.PHONY: cts route eco final gds

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(call PNR_RUN,flow/cts.tcl),$(BUILD)/cts/$(DESIGN).odb)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(call PNR_RUN,flow/route.tcl),$(BUILD)/route/$(DESIGN).odb)

# Hold repair on the routed design, timed with sign-off's extraction.
eco: route
	$(call stage,eco,$(ECO_INPUTS),mkdir -p $(BUILD)/eco && $(call EXTRACT_RUN,$(BUILD)/route/$(DESIGN).def,$(BUILD)/eco/route.spef) \
		&& $(call PNR_RUN,flow/eco.tcl),$(BUILD)/eco/$(DESIGN).odb)

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(call PNR_RUN,flow/final.tcl) \
		&& $(call EXTRACT_RUN,$(BUILD)/final/$(DESIGN).def,$(BUILD)/final/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/final_timing.tcl),$(BUILD)/final/$(DESIGN).def)

# The kit's cell layouts are merged into the final DEF. The kit has no layout for the SRAMs, so they stay
# empty cells, which sign-off takes as black boxes with their LEF pins.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_INPUTS := $(BUILD)/final/$(DESIGN).def $(ROOT)/scripts/gds_merge.py $(FLOW_FILES)

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(BUILD)/final/$(DESIGN).gds,$(BUILD)/final/$(DESIGN).gds)

# HAND-OFF VIEWS
# Abstract, one timing model a corner, pin order and copies of the final netlist, parasitics, GDS and
# constraints, all in views/. The timing models read a copy of mode func without its port drivers.
VIEWS_DIR = $(BUILD)/views
VIEWS_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v \
	$(BUILD)/final/$(DESIGN).spef $(BUILD)/final/$(DESIGN).gds $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/flow/views.tcl $(ROOT)/scripts/pin_order.py $(ROOT)/doc/interface.rst

.PHONY: views
views: gds
	$(call stage,views,$(VIEWS_INPUTS),rm -rf $(VIEWS_DIR)/model $(VIEWS_DIR)/sdc && mkdir -p $(VIEWS_DIR)/model $(VIEWS_DIR)/sdc \
		&& sed '/set_driving_cell/d' constraints/func.sdc > $(VIEWS_DIR)/model/func.sdc \
		&& ! grep -q set_driving_cell $(VIEWS_DIR)/model/func.sdc && cp constraints/common.sdc $(VIEWS_DIR)/model/ \
		&& VIEWS_STEP=abstract $(call PNR_RUN,flow/views.tcl) \
		&& $(foreach corner,slow fast,VIEWS_STEP=$(corner) $(call PNR_RUN,flow/views.tcl) &&) true \
		&& python3 scripts/pin_order.py --def $(BUILD)/final/$(DESIGN).def --out $(VIEWS_DIR)/$(DESIGN).pins \
		&& cp constraints/*.sdc $(VIEWS_DIR)/sdc/ \
		&& cp $(addprefix $(BUILD)/final/$(DESIGN).,v spef gds) $(VIEWS_DIR)/ \
		&& VIEWS_STEP=check sta -no_init -no_splash -exit flow/views.tcl,$(VIEWS_DIR)/$(DESIGN).gds)

# VIEWS CHECK
# Each corner's timing model, alone in a wrapper, and the flat final database are timed under mode func,
# and each port group's worst setup and hold slack must agree. Other models or another final database
# can be named by absolute path in the three variables below, and -o views leaves the views as they are.
VIEWS_CHECK_DIR = $(BUILD)/views_check
VIEWS_CHECK_SS_LIB ?= $(VIEWS_DIR)/$(DESIGN)_ss.lib
VIEWS_CHECK_FF_LIB ?= $(VIEWS_DIR)/$(DESIGN)_ff.lib
VIEWS_CHECK_FINAL ?= $(BUILD)/final
VIEWS_CHECK_INPUTS := $(VIEWS_CHECK_SS_LIB) $(VIEWS_CHECK_FF_LIB) $(VIEWS_CHECK_FINAL)/$(DESIGN).v \
	$(VIEWS_CHECK_FINAL)/$(DESIGN).spef $(LAYOUT_FILES) $(SDC_FILES) $(ROOT)/scripts/check_views.tcl
VIEWS_CHECK_RUN = VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_SS_LIB=$(VIEWS_CHECK_SS_LIB) \
	VIEWS_CHECK_FF_LIB=$(VIEWS_CHECK_FF_LIB) VIEWS_CHECK_FINAL=$(VIEWS_CHECK_FINAL) \
	sta -no_init -no_splash -exit scripts/check_views.tcl

.PHONY: views-check
views-check: views
	$(call stage,views_check,$(VIEWS_CHECK_INPUTS),$(foreach corner,slow fast,$(foreach view,model flat,\
		VIEWS_CHECK_STEP=$(view) VIEWS_CHECK_CORNER=$(corner) $(VIEWS_CHECK_RUN) &&)) \
		VIEWS_CHECK_STEP=compare $(VIEWS_CHECK_RUN),$(VIEWS_CHECK_DIR)/views_check.rpt)

# RESET FROM AN UNKNOWN START
# Each reset alone, in four states, on the RTL and on the synthesized netlist. The kit's cell models carry
# the RVT names, so copies renamed for the LVT and SLVT cells are made in the build folder. A run passes
# only when its log holds the pass line of the bench and no failure.
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_RTL ?= $(addprefix $(ROOT)/,$(RTL_FILES))
RESET_X_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

.PHONY: reset-x
reset-x: synth
	@mkdir -p $(RESET_X_DIR)
	@for flavour in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v > $(RESET_X_DIR)/cells_$$flavour.v; \
	done
	@cd $(ROOT); \
	$(call SIM_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(RESET_X_RTL)) \
		> $(RESET_X_DIR)/rtl.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_DIR)/rtl.log; \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(RESET_X_DIR)/cells_SL.v $(RESET_X_NETLIST)) \
		> $(RESET_X_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_DIR)/netlist.log; \
	failed=0; \
	for run in rtl netlist; do \
		if grep -q "^RESET-X PASS" $(RESET_X_DIR)/$$run.log && ! grep -q "RESET-X FAIL" $(RESET_X_DIR)/$$run.log; then \
			echo "reset-x $$run: pass, log in $(RESET_X_DIR)/$$run.log"; \
		else \
			grep "RESET-X FAIL" $(RESET_X_DIR)/$$run.log | head -n 10 || true; \
			echo "reset-x $$run: FAILED, see $(RESET_X_DIR)/$$run.log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# SCAN SHIFT SIMULATION
# Shifts a pattern through every chain of a stage's netlist, in the order that the stitching wrote.
SCAN_STAGE ?= place
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.json
SCAN_SIM_INPUTS := $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v $(SCAN_CHAINS) $(ROOT)/scripts/scan_shift.py \
	$(ROOT)/tests/scan/scan_shift_tb.sv $(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES)

.PHONY: scan-sim
scan-sim: $(SCAN_STAGE)
	$(call stage,scan_sim,$(SCAN_SIM_INPUTS),SCAN_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/scan_shift.py \
		--netlist $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v --chains $(SCAN_CHAINS) --out $(BUILD)/scan_sim,$(BUILD)/scan_sim/scan_sim.rpt)

# LAYOUT REPORTS
# Targets that sign-off does not measure, judged on the database of STAGE as it stands. These targets
# build nothing, and a missing database fails them.
STAGE ?= route
REPORT_DIR = $(BUILD)/reports

# $(call report,NAME,COMMAND)
define report
@mkdir -p $(REPORT_DIR)
@rm -f $(REPORT_DIR)/$(1)_$(STAGE).rpt
@status=0; (cd $(ROOT) && $(2)) > $(REPORT_DIR)/$(1)_$(STAGE).log 2>&1 || status=$$?; \
if [ -s $(REPORT_DIR)/$(1)_$(STAGE).rpt ]; then cat $(REPORT_DIR)/$(1)_$(STAGE).rpt; else tail -n 20 $(REPORT_DIR)/$(1)_$(STAGE).log; fi; \
tail -n 1 $(REPORT_DIR)/$(1)_$(STAGE).log; \
exit $$status
endef

.PHONY: clock-report gating-report cell-report
clock-report:
	$(call report,clock,REPORT_STAGE=$(STAGE) $(call PNR_RUN,scripts/clock_report.tcl))

gating-report:
	$(call report,gating,REPORT_STAGE=$(STAGE) $(call PNR_RUN,scripts/gating_report.tcl))

cell-report:
	$(call report,cells,python3 scripts/cell_report.py --stage $(STAGE))

clean:
	rm -rf $(BUILD)
