# SIMULATIONS OF RELEASE 1.4
# The shift, capture and reset simulations on the release 1.4 netlist with the chain file of the metal-only
# ECO, which holds the three used spare flops. The patched sources and their synthesis come from
# source-1.4 and synth-1.4. To run on other copies, name them in R14_RTL, SYNTH_1_4_DIR and empty the
# two prerequisite variables below.
R14_DIR ?= $(BUILD)/release_1_4
SYNTH_1_4_DIR ?= $(BUILD)/synth_1_4
R14_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(R14_DIR)/design.json'))['files']))")
R14_RTL ?= $(addprefix $(ROOT)/,$(R14_RTL_FILES))
R14_SOURCE_TARGET ?= source-1.4
R14_SYNTH_TARGET ?= synth-1.4

METAL_NETLIST = $(METAL_ECO_DIR)/$(DESIGN).v
METAL_CHAINS = $(METAL_ECO_DIR)/scan_chains.json
SIMS_1_4_FILES = $(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES) $(ROOT)/flow/sims_1_4.mk

# SCAN SHIFT
SCAN_1_4_DIR = $(BUILD)/scan_sim_1_4

.PHONY: scan-sim-1.4
scan-sim-1.4: metal-eco
	$(call stage,scan_sim_1_4,$(METAL_NETLIST) $(METAL_CHAINS) $(ROOT)/scripts/scan_shift.py $(ROOT)/tests/scan/scan_shift_tb.sv \
		$(SIMS_1_4_FILES),SCAN_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/scan_shift.py \
		--netlist $(METAL_NETLIST) --chains $(METAL_CHAINS) --out $(SCAN_1_4_DIR),$(SCAN_1_4_DIR)/scan_sim.rpt)

# SCAN CAPTURE
# Each seed loads the release 1.4 netlist through its chains, leaving out only the unused spare flops, and
# deposits that state into the patched synthesis. The used spare flops keep their spare names in the
# layout, so the deposit pairs them with their registers through the ECO's spare map. The seeds were
# searched again on this chain file, since every stitched spare flop moves the later positions of its chain.
CAPTURE_1_4_DIR = $(BUILD)/capture_sim_1_4
CAPTURE_1_4_REFERENCE ?= $(SYNTH_1_4_DIR)/$(DESIGN).v
CAPTURE_1_4_SEEDS ?= 12 1752 5998 29130
CAPTURE_1_4_UNSEEN ?=
CAPTURE_1_4_RUN = CAPTURE_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/capture_sim.py --chains $(METAL_CHAINS)
CAPTURE_1_4_SEED_RUNS = $(foreach seed,$(CAPTURE_1_4_SEEDS),\
	$(CAPTURE_1_4_RUN) --seed $(seed) --netlist $(METAL_NETLIST) --spares $(METAL_ECO_DIR)/spares.csv \
		--out $(CAPTURE_1_4_DIR)/seed_$(seed)/metal_eco \
	&& $(CAPTURE_1_4_RUN) --seed $(seed) --netlist $(CAPTURE_1_4_REFERENCE) --map $(METAL_ECO_DIR)/spare_map.csv \
		--deposit $(CAPTURE_1_4_DIR)/seed_$(seed)/metal_eco --out $(CAPTURE_1_4_DIR)/seed_$(seed)/synth_1_4 &&)
CAPTURE_1_4_GATES = python3 scripts/capture_gates.py check --out $(CAPTURE_1_4_DIR)/gates.rpt \
	$(if $(CAPTURE_1_4_UNSEEN),--unseen $(CAPTURE_1_4_UNSEEN)) \
	--runs $(foreach seed,$(CAPTURE_1_4_SEEDS),$(CAPTURE_1_4_DIR)/seed_$(seed)/metal_eco)
CAPTURE_1_4_INPUTS = $(METAL_NETLIST) $(METAL_CHAINS) $(METAL_ECO_DIR)/spares.csv $(METAL_ECO_DIR)/spare_map.csv \
	$(CAPTURE_1_4_REFERENCE) $(ROOT)/scripts/capture_sim.py $(ROOT)/scripts/scan_shift.py $(ROOT)/scripts/capture_gates.py \
	$(ROOT)/tests/scan/scan_capture_tb.sv $(CAPTURE_1_4_DIR)/seeds.txt $(CAPTURE_1_4_UNSEEN) $(SIMS_1_4_FILES)

.PHONY: capture-sim-1.4
capture-sim-1.4: metal-eco $(R14_SYNTH_TARGET)
	@mkdir -p $(CAPTURE_1_4_DIR)
	@echo "$(CAPTURE_1_4_SEEDS)" | cmp -s - $(CAPTURE_1_4_DIR)/seeds.txt || echo "$(CAPTURE_1_4_SEEDS)" > $(CAPTURE_1_4_DIR)/seeds.txt
	$(call stage,capture_sim_1_4,$(CAPTURE_1_4_INPUTS),rm -rf $(CAPTURE_1_4_DIR)/capture_sim_1_4.rpt $(CAPTURE_1_4_DIR)/seed_* \
		&& $(CAPTURE_1_4_SEED_RUNS) $(CAPTURE_1_4_GATES) \
		&& cat $(CAPTURE_1_4_DIR)/gates.rpt $(foreach seed,$(CAPTURE_1_4_SEEDS),\
			$(CAPTURE_1_4_DIR)/seed_$(seed)/metal_eco/capture_sim.rpt $(CAPTURE_1_4_DIR)/seed_$(seed)/synth_1_4/capture_sim.rpt) \
			> $(CAPTURE_1_4_DIR)/capture_sim_1_4.rpt,$(CAPTURE_1_4_DIR)/capture_sim_1_4.rpt)
	@cat $(CAPTURE_1_4_DIR)/gates.rpt

# RESET FROM AN UNKNOWN START
# The bench of release 1.2 with +crossing_set as well, which aligns the block, writes the offset with the
# parity of the frames and checks header bits 25 and 26 after each reset. A run passes only with the
# bench's pass line, no failure, the five reads of CROSSING_OFFSET and the line of the header checks.
RESET_X_1_4_DIR = $(BUILD)/reset_x_1_4
RESET_X_1_4_OPTIONS ?= +crossing_offset +crossing_set
RESET_X_1_4_LINES = "^CROSSING_OFFSET read 5 times" "^header bits 25 and 26 checked in [1-9][0-9]* frames"

.PHONY: reset-x-1.4
reset-x-1.4: metal-eco reset-x $(R14_SOURCE_TARGET)
	@mkdir -p $(RESET_X_1_4_DIR)
	@cd $(ROOT); \
	$(call SIM_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_DIR)/cells_L.v $(R14_RTL) $(RESET_X_1_4_OPTIONS)) \
		> $(RESET_X_1_4_DIR)/rtl.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_4_DIR)/rtl.log; \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_1_2_CELLS) $(METAL_NETLIST) +layout_netlist $(RESET_X_1_4_OPTIONS)) \
		> $(RESET_X_1_4_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_4_DIR)/netlist.log; \
	failed=0; \
	for run in rtl netlist; do \
		log=$(RESET_X_1_4_DIR)/$$run.log; \
		missing=""; \
		for line in $(RESET_X_1_4_LINES); do \
			grep -q "$$line" $$log || missing="$$missing '$$line'"; \
		done; \
		if grep -q "^RESET-X PASS" $$log && ! grep -q "RESET-X FAIL" $$log && [ -z "$$missing" ]; then \
			echo "reset-x release 1.4 $$run: pass, log in $$log"; \
		else \
			grep "RESET-X FAIL" $$log | head -n 10 || true; \
			[ -z "$$missing" ] || echo "no line matching$$missing in $$log"; \
			echo "reset-x release 1.4 $$run: FAILED, see $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
