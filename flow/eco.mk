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

# RESET FROM AN UNKNOWN START, ON THE ECO NETLIST
# The cell model copies come from reset-x, which also runs the RTL.
RESET_X_ECO_DIR = $(BUILD)/reset_x_eco

.PHONY: reset-x-eco
reset-x-eco: capture-eco reset-x
	@mkdir -p $(RESET_X_ECO_DIR)
	@cd $(ROOT); \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(RESET_X_DIR)/cells_SL.v $(ECO_DIR)/$(DESIGN).v +layout_netlist) \
		> $(RESET_X_ECO_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_ECO_DIR)/netlist.log; \
	if grep -q "^RESET-X PASS" $(RESET_X_ECO_DIR)/netlist.log && ! grep -q "RESET-X FAIL" $(RESET_X_ECO_DIR)/netlist.log; then \
		echo "reset-x ECO netlist: pass, log in $(RESET_X_ECO_DIR)/netlist.log"; \
	else \
		grep "RESET-X FAIL" $(RESET_X_ECO_DIR)/netlist.log | head -n 10 || true; \
		echo "reset-x ECO netlist: FAILED, see $(RESET_X_ECO_DIR)/netlist.log"; \
		exit 1; \
	fi

# SCAN CAPTURE SIMULATION
# Loads the chains of a stage's netlist, gives one capture pulse and unloads them. CAPTURE_REFERENCE may
# name the capture_state.txt of another netlist's run with the same chains, and every flop must then
# capture the same value as there.
CAPTURE_STAGE ?= capture_eco
CAPTURE_CHAINS ?= $(BUILD)/place/scan_chains.json
CAPTURE_REFERENCE ?=
CAPTURE_SIM_DIR = $(BUILD)/capture_sim_$(CAPTURE_STAGE)
CAPTURE_SIM_INPUTS := $(BUILD)/$(CAPTURE_STAGE)/$(DESIGN).v $(CAPTURE_CHAINS) $(CAPTURE_REFERENCE) \
	$(ROOT)/scripts/capture_sim.py $(ROOT)/scripts/scan_shift.py $(ROOT)/tests/scan/scan_capture_tb.sv \
	$(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES) $(ROOT)/flow/eco.mk

.PHONY: capture-sim
capture-sim: $(CAPTURE_STAGE)
	$(call stage,capture_sim_$(CAPTURE_STAGE),$(CAPTURE_SIM_INPUTS),CAPTURE_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' \
		python3 scripts/capture_sim.py --netlist $(BUILD)/$(CAPTURE_STAGE)/$(DESIGN).v --chains $(CAPTURE_CHAINS) \
		--out $(CAPTURE_SIM_DIR) $(if $(CAPTURE_REFERENCE),--reference $(CAPTURE_REFERENCE)),$(CAPTURE_SIM_DIR)/capture_sim.rpt)
