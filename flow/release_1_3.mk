# Release 1.3 builds on the stages of releases 1.0 to 1.2, whose make files and inputs stay as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))release_1_2.mk

R13_FILES := $(ROOT)/flow/release_1_3.mk $(ROOT)/flow/function_settings.tcl $(ROOT)/flow/spare_settings.tcl

# SPARE CELLS OF RELEASE 1.3
# Groups of spare cells on a grid over the release 1.2 database, their tie nets routed, checked as in the
# final stage, extracted as at sign-off, timed in every mode and merged to GDS.
SPARE_ECO_DIR = $(BUILD)/spare_eco
SPARE_ECO_INPUTS := $(addprefix $(BUILD)/function_eco/$(DESIGN).,odb spef) $(LAYOUT_FILES) $(SDC_FILES) $(CAPTURE_FILES) \
	$(R13_FILES) $(ROOT)/flow/spare_eco.tcl $(ROOT)/flow/spare_eco_timing.tcl $(ROOT)/flow/extract.tcl $(ROOT)/scripts/gds_merge.py

.PHONY: spare-eco spare_eco
spare-eco: function-eco
	$(call stage,spare_eco,$(SPARE_ECO_INPUTS),$(call PNR_RUN,flow/spare_eco.tcl) \
		&& $(call EXTRACT_RUN,$(SPARE_ECO_DIR)/$(DESIGN).def,$(SPARE_ECO_DIR)/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/spare_eco_timing.tcl) \
		&& $(PYTHON_EXE) scripts/gds_merge.py --def $(SPARE_ECO_DIR)/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(SPARE_ECO_DIR)/$(DESIGN).gds,$(SPARE_ECO_DIR)/$(DESIGN).gds)

spare_eco: spare-eco

# EQUIVALENCE OF RELEASE 1.3
# The spare cells drive nothing, so the release 1.3 netlist must equal the patched RTL in mode func.
EQUIV_1_3_DIR = $(shell mkdir -p $(BUILD)/equiv_1_3 && cd $(BUILD)/equiv_1_3 && pwd -P)

.PHONY: equiv-1.3
equiv-1.3: spare-eco
	$(call stage,equiv_1_3,$(SPARE_ECO_DIR)/$(DESIGN).v $(R12_DIR)/design.json $(addprefix $(ROOT)/,$(R12_RTL_FILES)) \
		$(SYNTH_1_2_DIR)/$(DESIGN).v $(ROOT)/tools/equivalence/job.yaml $(ROOT)/scripts/remove_output.py $(FLOW_FILES) $(R13_FILES),\
		$(call EQUIV_LAYOUT_RUN,$(EQUIV_1_3_DIR),$(SPARE_ECO_DIR)/$(DESIGN).v,$(addprefix $(ROOT)/,$(R12_RTL_FILES)),\
		$(SYNTH_1_2_DIR)/stages),$(EQUIV_1_3_DIR)/report.json)

# LAYOUT CHECK OF RELEASE 1.3
# The floorplan, pin, macro, scan and layer items on the release 1.3 DEF. The spare flops of the spare
# list stand outside the chain and scan-enable items.
.PHONY: layout-check-1.3
layout-check-1.3: spare-eco
	cd $(ROOT) && python3 scripts/check_layout.py --def $(SPARE_ECO_DIR)/$(DESIGN).def --spares $(SPARE_ECO_DIR)/spares.csv
