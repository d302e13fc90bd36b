# The stages of release 1.0 keep their own inputs: constraints/capture.sdc is not one of them, so a change
# to it redoes only the stages below.
override SDC_FILES := $(addprefix $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../constraints)/,common.sdc func.sdc shift.sdc)
include $(dir $(lastword $(MAKEFILE_LIST)))Makefile

# CAPTURE ECO
# Delay cells ahead of the lane input registers of the final database, routed, checked as in the final
# stage, extracted as at sign-off, timed in every mode against the start and merged to GDS.
ECO_DIR = $(BUILD)/capture_eco
CAPTURE_FILES := $(ROOT)/flow/eco.mk $(ROOT)/flow/capture_settings.tcl $(ROOT)/constraints/capture.sdc
CAPTURE_ECO_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(LAYOUT_FILES) $(SDC_FILES) \
	$(CAPTURE_FILES) $(ROOT)/flow/capture_eco.tcl $(ROOT)/flow/capture_eco_timing.tcl $(ROOT)/flow/extract.tcl \
	$(ROOT)/scripts/gds_merge.py

.PHONY: capture-eco capture_eco
capture-eco: final
	$(call stage,capture_eco,$(CAPTURE_ECO_INPUTS),$(call PNR_RUN,flow/capture_eco.tcl) \
		&& $(call EXTRACT_RUN,$(ECO_DIR)/$(DESIGN).def,$(ECO_DIR)/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/capture_eco_timing.tcl) \
		&& $(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_DIR)/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(ECO_DIR)/$(DESIGN).gds,$(ECO_DIR)/$(DESIGN).gds)

# The simulations and reports take a stage's name as their database.
capture_eco: capture-eco
