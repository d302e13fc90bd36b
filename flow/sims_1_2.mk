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
# and every register must then hold the same value in both. This is done for each seed, each run with its
# report in its own folder below. The seeds were chosen with scripts/capture_gates.py seeds on the ECO's chain
# file so that every regional gate is closed at the capture edge in one of them, and the gate check fails when
# a gate is not seen both open and closed, unless the file CAPTURE_1_2_UNSEEN lists it with a reason.
CAPTURE_1_2_DIR = $(BUILD)/capture_sim_1_2
CAPTURE_1_2_NETLIST ?= $(FUNCTION_ECO_DIR)/$(DESIGN).v
CAPTURE_1_2_CHAINS ?= $(FUNCTION_ECO_DIR)/scan_chains.json
CAPTURE_1_2_REFERENCE ?= $(SYNTH_1_2_DIR)/$(DESIGN).v
CAPTURE_1_2_SEEDS ?= 12 9107 16807 18042
CAPTURE_1_2_UNSEEN ?=
CAPTURE_1_2_INPUTS = $(CAPTURE_1_2_NETLIST) $(CAPTURE_1_2_CHAINS) $(CAPTURE_1_2_REFERENCE) $(ROOT)/scripts/capture_sim.py \
	$(ROOT)/scripts/scan_shift.py $(ROOT)/scripts/capture_gates.py $(ROOT)/tests/scan/scan_capture_tb.sv \
	$(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES) $(ROOT)/flow/sims_1_2.mk \
	$(CAPTURE_1_2_DIR)/seeds.txt $(CAPTURE_1_2_UNSEEN)
CAPTURE_1_2_RUN = CAPTURE_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/capture_sim.py --chains $(CAPTURE_1_2_CHAINS)
CAPTURE_1_2_SEED_RUNS = $(foreach seed,$(CAPTURE_1_2_SEEDS),\
	$(CAPTURE_1_2_RUN) --seed $(seed) --netlist $(CAPTURE_1_2_NETLIST) --out $(CAPTURE_1_2_DIR)/seed_$(seed)/function_eco \
	&& $(CAPTURE_1_2_RUN) --seed $(seed) --netlist $(CAPTURE_1_2_REFERENCE) \
		--deposit $(CAPTURE_1_2_DIR)/seed_$(seed)/function_eco --out $(CAPTURE_1_2_DIR)/seed_$(seed)/synth_1_2 &&)
CAPTURE_1_2_GATES = python3 scripts/capture_gates.py check --out $(CAPTURE_1_2_DIR)/gates.rpt \
	$(if $(CAPTURE_1_2_UNSEEN),--unseen $(CAPTURE_1_2_UNSEEN)) \
	--runs $(foreach seed,$(CAPTURE_1_2_SEEDS),$(CAPTURE_1_2_DIR)/seed_$(seed)/function_eco)

.PHONY: capture-sim-1.2
capture-sim-1.2: function-eco
	@mkdir -p $(CAPTURE_1_2_DIR)
	@echo "$(CAPTURE_1_2_SEEDS)" | cmp -s - $(CAPTURE_1_2_DIR)/seeds.txt || echo "$(CAPTURE_1_2_SEEDS)" > $(CAPTURE_1_2_DIR)/seeds.txt
	$(call stage,capture_sim_1_2,$(CAPTURE_1_2_INPUTS),rm -rf $(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt $(CAPTURE_1_2_DIR)/seed_* \
		&& $(CAPTURE_1_2_SEED_RUNS) $(CAPTURE_1_2_GATES) \
		&& cat $(CAPTURE_1_2_DIR)/gates.rpt $(foreach seed,$(CAPTURE_1_2_SEEDS),\
			$(CAPTURE_1_2_DIR)/seed_$(seed)/function_eco/capture_sim.rpt $(CAPTURE_1_2_DIR)/seed_$(seed)/synth_1_2/capture_sim.rpt) \
			> $(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt,$(CAPTURE_1_2_DIR)/capture_sim_1_2.rpt)
	@cat $(CAPTURE_1_2_DIR)/gates.rpt

# RESET FROM AN UNKNOWN START, RELEASE 1.2
# The bench of release 1.1 with +crossing_offset, which adds the writes and reads of CROSSING_OFFSET around
# the second reset of each domain, on the release 1.2 netlist and on the patched RTL. A run passes only when
# its log holds the bench's pass line, no failure, and the line that shows the offset was read five times.
# The cell model copies come from reset-x.
RESET_X_1_2_DIR = $(BUILD)/reset_x_1_2
RESET_X_1_2_NETLIST ?= $(FUNCTION_ECO_DIR)/$(DESIGN).v
RESET_X_1_2_RTL ?= $(addprefix $(ROOT)/,$(R12_RTL_FILES))
RESET_X_1_2_OPTIONS ?= +crossing_offset
RESET_X_1_2_CELLS = $(RESET_X_DIR)/cells_L.v $(RESET_X_DIR)/cells_SL.v

.PHONY: reset-x-1.2
reset-x-1.2: source-1.2 function-eco reset-x
	@mkdir -p $(RESET_X_1_2_DIR)
	@cd $(ROOT); \
	$(call SIM_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(RESET_X_1_2_RTL) $(RESET_X_1_2_OPTIONS)) \
		> $(RESET_X_1_2_DIR)/rtl.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_2_DIR)/rtl.log; \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_1_2_CELLS) $(RESET_X_1_2_NETLIST) +layout_netlist $(RESET_X_1_2_OPTIONS)) \
		> $(RESET_X_1_2_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_2_DIR)/netlist.log; \
	failed=0; \
	for run in rtl netlist; do \
		log=$(RESET_X_1_2_DIR)/$$run.log; \
		if grep -q "^RESET-X PASS" $$log && ! grep -q "RESET-X FAIL" $$log \
			&& grep -q "^CROSSING_OFFSET read 5 times" $$log; then \
			echo "reset-x release 1.2 $$run: pass, log in $$log"; \
		else \
			grep "RESET-X FAIL" $$log | head -n 10 || true; \
			grep -q "^CROSSING_OFFSET read 5 times" $$log || echo "no line showing five reads of CROSSING_OFFSET in $$log"; \
			echo "reset-x release 1.2 $$run: FAILED, see $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
