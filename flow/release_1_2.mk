# Release 1.2 builds on the stages of releases 1.0 and 1.1, whose make files and inputs stay as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk
include $(ROOT)/tools/registers.mk

R12_FILES := $(ROOT)/flow/release_1_2.mk $(ROOT)/tools/registers.mk

# RELEASE 1.2 SOURCES
# eco/release_1_0.patch and then the release 1.2 patch are applied to a copy of the project's sources in
# the build folder, whose design.json names the copies by their path from the project's root, as the
# sign-off configuration reads them.
R12_PATCH := $(ROOT)/eco/release_1_2.patch
R12_DIR = $(BUILD)/release_1_2
R12_PREFIX = $(shell realpath -m --relative-to=$(ROOT) $(R12_DIR))

.PHONY: source-1.2
source-1.2:
	$(call stage,release_1_2,$(RELEASE_SOURCES) $(R10_PATCH) $(R12_PATCH) $(ROOT)/scripts/eco_source.py $(FLOW_FILES) $(R12_FILES),\
		python3 scripts/eco_source.py --patch $(R10_PATCH) --patch $(R12_PATCH) --out $(R12_DIR) --prefix $(R12_PREFIX) \
		rtl tb model tests/cases tests/test_model.py design.json,$(R12_DIR)/design.json)

# SYNTHESIS OF RELEASE 1.2
# The unchanged synthesis script on the patched copy, with the cell count against release 1.1.
R12_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_DIR)/design.json'))['files']))")
SYNTH_1_2_DIR = $(BUILD)/synth_1_2

.PHONY: synth-1.2
synth-1.2: source-1.2 synth
	$(call stage,synth_1_2,$(R12_DIR)/design.json $(addprefix $(ROOT)/,$(R12_RTL_FILES)) $(SDC_FILES) $(ROOT)/tools/synth.tcl \
		$(FLOW_FILES) $(ROOT)/scripts/cell_count.py,\
		STAGE_DIR=$(SYNTH_1_2_DIR) RTL_FILES="$(R12_RTL_FILES)" $(SYNTH_RUN) \
		&& python3 scripts/cell_count.py --before $(BUILD)/synth/flavours.rpt --after $(SYNTH_1_2_DIR)/flavours.rpt \
		--out $(SYNTH_1_2_DIR)/count.rpt,$(SYNTH_1_2_DIR)/$(DESIGN).v)

# PATCH OF RELEASE 1.2
# New registers are those of the patched synthesis that release 1.1 lacks. Changed ones are found by
# rounds of equivalence between the two syntheses, register by register, and the patch holds the fan-in
# cones of both kinds.
PATCH_DIR = $(shell mkdir -p $(BUILD)/function_patch && cd $(BUILD)/function_patch && pwd -P)
PATCH_LIBERTY := $(foreach vt,LVT SLVT,--liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*') \
	--liberty '$(PLATFORM_DIR)/lib/NLDM/fakeram*.lib'

.PHONY: function-patch
function-patch: synth-1.2 place
	$(call stage,function_patch,$(BUILD)/synth/$(DESIGN).v $(SYNTH_1_2_DIR)/$(DESIGN).v $(ROOT)/scripts/eco_patch.py \
		$(ROOT)/scripts/netlist.py $(ROOT)/tools/equivalence/registers.yaml $(BUILD)/place/scan_chains.json $(FLOW_FILES) \
		$(R12_FILES),\
		$(call REGISTERS_JOB,$(PATCH_DIR)/rounds) \
		&& python3 scripts/eco_patch.py registers --old $(BUILD)/synth/$(DESIGN).v --new $(SYNTH_1_2_DIR)/$(DESIGN).v \
		--work $(PATCH_DIR)/rounds --check '$(REGISTERS_CHECK)' --out $(PATCH_DIR)/registers.json \
		&& python3 scripts/eco_patch.py patch --old $(BUILD)/synth/$(DESIGN).v --new $(SYNTH_1_2_DIR)/$(DESIGN).v \
		--registers $(PATCH_DIR)/registers.json $(PATCH_LIBERTY) --out $(PATCH_DIR)/patch.json \
		&& python3 scripts/eco_patch.py tcl --json $(PATCH_DIR)/patch.json --name patch --out $(PATCH_DIR)/patch.tcl \
		&& python3 scripts/eco_patch.py tcl --json $(BUILD)/place/scan_chains.json --name start_chains \
		--out $(PATCH_DIR)/start_chains.tcl,$(PATCH_DIR)/patch.tcl)

# FUNCTIONAL ECO OF RELEASE 1.2
# The patch on the release 1.1 database, routed, checked as in the final stage, extracted as at
# sign-off, timed in every mode and merged to GDS.
FUNCTION_ECO_DIR = $(BUILD)/function_eco
FUNCTION_ECO_INPUTS := $(BUILD)/capture_eco/$(DESIGN).odb $(BUILD)/capture_eco/$(DESIGN).spef $(BUILD)/function_patch/patch.tcl \
	$(BUILD)/function_patch/start_chains.tcl $(LAYOUT_FILES) $(SDC_FILES) $(CAPTURE_FILES) $(R12_FILES) $(ROOT)/flow/function_settings.tcl \
	$(ROOT)/flow/function_eco.tcl $(ROOT)/flow/function_eco_timing.tcl $(ROOT)/flow/extract.tcl $(ROOT)/scripts/gds_merge.py

.PHONY: function-eco function_eco
function-eco: capture-eco function-patch
	$(call stage,function_eco,$(FUNCTION_ECO_INPUTS),$(call PNR_RUN,flow/function_eco.tcl) \
		&& $(call EXTRACT_RUN,$(FUNCTION_ECO_DIR)/$(DESIGN).def,$(FUNCTION_ECO_DIR)/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/function_eco_timing.tcl) \
		&& $(PYTHON_EXE) scripts/gds_merge.py --def $(FUNCTION_ECO_DIR)/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(FUNCTION_ECO_DIR)/$(DESIGN).gds,$(FUNCTION_ECO_DIR)/$(DESIGN).gds)

function_eco: function-eco

# EQUIVALENCE OF RELEASE 1.2
# The ECO netlist against the patched RTL in mode func.
EQUIV_1_2_DIR = $(shell mkdir -p $(BUILD)/equiv_1_2 && cd $(BUILD)/equiv_1_2 && pwd -P)

.PHONY: equiv-1.2
equiv-1.2: function-eco
	$(call stage,equiv_1_2,$(FUNCTION_ECO_DIR)/$(DESIGN).v $(R12_DIR)/design.json $(addprefix $(ROOT)/,$(R12_RTL_FILES)) \
		$(SYNTH_1_2_DIR)/$(DESIGN).v $(ROOT)/tools/equivalence/job.yaml $(ROOT)/scripts/remove_output.py $(FLOW_FILES) $(R12_FILES),\
		$(call EQUIV_LAYOUT_RUN,$(EQUIV_1_2_DIR),$(FUNCTION_ECO_DIR)/$(DESIGN).v,$(addprefix $(ROOT)/,$(R12_RTL_FILES)),\
		$(SYNTH_1_2_DIR)/stages),$(EQUIV_1_2_DIR)/report.json)
