# SCAN SHIFT SIMULATION OF RELEASE 1.2
# The shift test of make scan-sim on the release 1.2 netlist with the ECO's own chain file, in a folder of its own.
SCAN_1_2_DIR = $(BUILD)/scan_sim_1_2
SCAN_1_2_NETLIST ?= $(FUNCTION_ECO_DIR)/$(DESIGN).v
SCAN_1_2_CHAINS ?= $(FUNCTION_ECO_DIR)/scan_chains.json
SCAN_1_2_INPUTS = $(SCAN_1_2_NETLIST) $(SCAN_1_2_CHAINS) $(ROOT)/scripts/scan_shift.py $(ROOT)/tests/scan/scan_shift_tb.sv \
	$(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES) $(ROOT)/flow/sims_1_2.mk

.PHONY: scan-sim-1.2
scan-sim-1.2: function-eco
	$(call stage,scan_sim_1_2,$(SCAN_1_2_INPUTS),SCAN_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/scan_shift.py \
		--netlist $(SCAN_1_2_NETLIST) --chains $(SCAN_1_2_CHAINS) --out $(SCAN_1_2_DIR),$(SCAN_1_2_DIR)/scan_sim.rpt)

# SCAN CAPTURE SIMULATION OF RELEASE 1.2
# The release 1.2 netlist is loaded through its chains and captures once. The patched synthesis has no chains,
# so it takes that run's registers and SRAMs at the capture edge by deposit, captures with the same mode pins,
# and every register must then hold the same value in both. Each run's report is in its own folder below.
CAPTURE_1_2_DIR = $(BUILD)/capture_sim_1_2
CAPTURE_1_2_NETLIST ?= $(FUNCTION_ECO_DIR)/$(DESIGN).v
CAPTURE_1_2_CHAINS ?= $(FUNCTION_ECO_DIR)/scan_chains.json
CAPTURE_1_2_REFERENCE ?= $(SYNTH_1_2_DIR)/$(DESIGN).v
CAPTURE_1_2_INPUTS = $(CAPTURE_1_2_NETLIST) $(CAPTURE_1_2_CHAINS) $(CAPTURE_1_2_REFERENCE) $(ROOT)/scripts/capture_sim.py \
	$(ROOT)/scripts/scan_shift.py $(ROOT)/tests/scan/scan_capture_tb.sv $(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json \
	$(FLOW_FILES) $(ROOT)/flow/sims_1_2.mk
CAPTURE_1_2_RUN = CAPTURE_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/capture_sim.py --chains $(CAPTURE_1_2_CHAINS)

.PHONY: capture-sim-1.2
capture-sim-1.2: function-eco
	$(call stage,capture_sim_1_2,$(CAPTURE_1_2_INPUTS),rm -f $(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt \
		&& $(CAPTURE_1_2_RUN) --netlist $(CAPTURE_1_2_NETLIST) --out $(CAPTURE_1_2_DIR)/function_eco \
		&& $(CAPTURE_1_2_RUN) --netlist $(CAPTURE_1_2_REFERENCE) --deposit $(CAPTURE_1_2_DIR)/function_eco \
			--out $(CAPTURE_1_2_DIR)/synth_1_2 \
		&& cat $(CAPTURE_1_2_DIR)/function_eco/capture_sim.rpt $(CAPTURE_1_2_DIR)/synth_1_2/capture_sim.rpt \
			> $(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt,$(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt)

# RESET FROM AN UNKNOWN START, ON THE RELEASE 1.2 NETLIST
# The bench of release 1.1 serves unchanged, since the ports, the ID and the registers that it reads are the same.
# The cell model copies come from reset-x.
RESET_X_1_2_DIR = $(BUILD)/reset_x_1_2
RESET_X_1_2_NETLIST ?= $(FUNCTION_ECO_DIR)/$(DESIGN).v

.PHONY: reset-x-1.2
reset-x-1.2: function-eco reset-x
	@mkdir -p $(RESET_X_1_2_DIR)
	@cd $(ROOT); \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(RESET_X_DIR)/cells_SL.v $(RESET_X_1_2_NETLIST) +layout_netlist) \
		> $(RESET_X_1_2_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_2_DIR)/netlist.log; \
	if grep -q "^RESET-X PASS" $(RESET_X_1_2_DIR)/netlist.log && ! grep -q "RESET-X FAIL" $(RESET_X_1_2_DIR)/netlist.log; then \
		echo "reset-x release 1.2 netlist: pass, log in $(RESET_X_1_2_DIR)/netlist.log"; \
	else \
		grep "RESET-X FAIL" $(RESET_X_1_2_DIR)/netlist.log | head -n 10 || true; \
		echo "reset-x release 1.2 netlist: FAILED, see $(RESET_X_1_2_DIR)/netlist.log"; \
		exit 1; \
	fi
