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

# ECO HAND-OFF VIEWS
# Abstract, the timing models of modes func and shift at each corner, pin order and copies of the
# netlist, parasitics, GDS and constraints of the ECO database, all in eco_views/. The models read
# copies of the two modes without their port drivers. Another database can be named by absolute path
# in ECO_VIEWS_SOURCE.
ECO_VIEWS_SOURCE ?= $(BUILD)/capture_eco
ECO_VIEWS_DIR = $(BUILD)/eco_views
ECO_VIEWS_INPUTS = $(addprefix $(ECO_VIEWS_SOURCE)/$(DESIGN).,odb def v spef gds) $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/flow/eco_views.tcl $(ROOT)/scripts/pin_order.py $(ROOT)/doc/interface.rst $(CAPTURE_FILES)
ECO_VIEWS_RUN = ECO_VIEWS_SOURCE=$(ECO_VIEWS_SOURCE) ECO_VIEWS_DIR=$(ECO_VIEWS_DIR)

.PHONY: eco-views
eco-views: capture-eco
	$(call stage,eco_views,$(ECO_VIEWS_INPUTS),rm -rf $(ECO_VIEWS_DIR)/model $(ECO_VIEWS_DIR)/sdc \
		&& mkdir -p $(ECO_VIEWS_DIR)/model $(ECO_VIEWS_DIR)/sdc \
		&& $(foreach mode,func shift,sed '/set_driving_cell/d' constraints/$(mode).sdc > $(ECO_VIEWS_DIR)/model/$(mode).sdc \
			&& ! grep -q set_driving_cell $(ECO_VIEWS_DIR)/model/$(mode).sdc &&) cp constraints/common.sdc $(ECO_VIEWS_DIR)/model/ \
		&& ECO_VIEWS_STEP=abstract $(ECO_VIEWS_RUN) $(call PNR_RUN,flow/eco_views.tcl) \
		&& $(foreach mode,func test,$(foreach corner,slow fast,\
			ECO_VIEWS_STEP=$(mode)_$(corner) $(ECO_VIEWS_RUN) $(call PNR_RUN,flow/eco_views.tcl) &&)) true \
		&& python3 scripts/pin_order.py --def $(ECO_VIEWS_SOURCE)/$(DESIGN).def --out $(ECO_VIEWS_DIR)/$(DESIGN).pins \
		&& sed -i '1s/^# Generated by make views from the final DEF\./# Generated by make eco-views from the ECO database./' \
			$(ECO_VIEWS_DIR)/$(DESIGN).pins \
		&& cp constraints/*.sdc $(ECO_VIEWS_DIR)/sdc/ \
		&& cp $(addprefix $(ECO_VIEWS_SOURCE)/$(DESIGN).,v spef gds) $(ECO_VIEWS_DIR)/ \
		&& ECO_VIEWS_STEP=check $(ECO_VIEWS_RUN) sta -no_init -no_splash -exit flow/eco_views.tcl,$(ECO_VIEWS_DIR)/$(DESIGN).gds)

# ECO VIEWS CHECK
# Each timing model, alone in a wrapper, and the flat ECO database are timed at each corner, the func
# models under mode func and the test models under mode shift, and each port group's worst setup and
# hold slack must agree. Other models can be named by absolute path in the four variables below, and
# -o eco-views leaves the views as they are.
ECO_VIEWS_CHECK_DIR = $(BUILD)/eco_views_check
ECO_VIEWS_CHECK_SS_LIB ?= $(ECO_VIEWS_DIR)/$(DESIGN)_ss.lib
ECO_VIEWS_CHECK_FF_LIB ?= $(ECO_VIEWS_DIR)/$(DESIGN)_ff.lib
ECO_VIEWS_CHECK_TEST_SS_LIB ?= $(ECO_VIEWS_DIR)/$(DESIGN)_test_ss.lib
ECO_VIEWS_CHECK_TEST_FF_LIB ?= $(ECO_VIEWS_DIR)/$(DESIGN)_test_ff.lib
ECO_VIEWS_CHECK_INPUTS = $(ECO_VIEWS_CHECK_SS_LIB) $(ECO_VIEWS_CHECK_FF_LIB) $(ECO_VIEWS_CHECK_TEST_SS_LIB) \
	$(ECO_VIEWS_CHECK_TEST_FF_LIB) $(addprefix $(ECO_VIEWS_SOURCE)/$(DESIGN).,v spef) $(LAYOUT_FILES) $(SDC_FILES) \
	$(ROOT)/scripts/check_eco_views.tcl
ECO_VIEWS_CHECK_RUN = ECO_VIEWS_CHECK_DIR=$(ECO_VIEWS_CHECK_DIR) ECO_VIEWS_CHECK_SS_LIB=$(ECO_VIEWS_CHECK_SS_LIB) \
	ECO_VIEWS_CHECK_FF_LIB=$(ECO_VIEWS_CHECK_FF_LIB) ECO_VIEWS_CHECK_TEST_SS_LIB=$(ECO_VIEWS_CHECK_TEST_SS_LIB) \
	ECO_VIEWS_CHECK_TEST_FF_LIB=$(ECO_VIEWS_CHECK_TEST_FF_LIB) ECO_VIEWS_CHECK_SOURCE=$(ECO_VIEWS_SOURCE) \
	sta -no_init -no_splash -exit scripts/check_eco_views.tcl

.PHONY: eco-views-check
eco-views-check: eco-views
	$(call stage,eco_views_check,$(ECO_VIEWS_CHECK_INPUTS),$(foreach mode,func shift,$(foreach corner,slow fast,\
		$(foreach view,model flat,ECO_VIEWS_CHECK_STEP=$(view) ECO_VIEWS_CHECK_MODE=$(mode) \
		ECO_VIEWS_CHECK_CORNER=$(corner) $(ECO_VIEWS_CHECK_RUN) &&))) \
		ECO_VIEWS_CHECK_STEP=compare $(ECO_VIEWS_CHECK_RUN),$(ECO_VIEWS_CHECK_DIR)/eco_views_check.rpt)
