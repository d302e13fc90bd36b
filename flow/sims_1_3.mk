# SIMULATIONS OF RELEASE 1.3
# The shift, capture and reset simulations of release 1.2 on the release 1.3 netlist, with the chain file of
# release 1.2, since the spare flops are on no chain. The capture runs take the seeds of release 1.2, which
# hold for the same chains, and leave the spare flops out of the registers that the patched synthesis takes.
SPARE_NETLIST = $(SPARE_ECO_DIR)/$(DESIGN).v
SIMS_1_3_FILES = $(wildcard $(ROOT)/sim/*.sv) $(ROOT)/design.json $(FLOW_FILES) $(ROOT)/flow/sims_1_3.mk

SCAN_1_3_DIR = $(BUILD)/scan_sim_1_3

.PHONY: scan-sim-1.3
scan-sim-1.3: spare-eco function-eco
	$(call stage,scan_sim_1_3,$(SPARE_NETLIST) $(SCAN_1_2_CHAINS) $(ROOT)/scripts/scan_shift.py $(ROOT)/tests/scan/scan_shift_tb.sv \
		$(SIMS_1_3_FILES),SCAN_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/scan_shift.py \
		--netlist $(SPARE_NETLIST) --chains $(SCAN_1_2_CHAINS) --out $(SCAN_1_3_DIR),$(SCAN_1_3_DIR)/scan_sim.rpt)

CAPTURE_1_3_DIR = $(BUILD)/capture_sim_1_3
CAPTURE_1_3_SEED_RUNS = $(foreach seed,$(CAPTURE_1_2_SEEDS),\
	$(CAPTURE_1_2_RUN) --seed $(seed) --netlist $(SPARE_NETLIST) --spares $(SPARE_ECO_DIR)/spares.csv \
		--out $(CAPTURE_1_3_DIR)/seed_$(seed)/spare_eco \
	&& $(CAPTURE_1_2_RUN) --seed $(seed) --netlist $(CAPTURE_1_2_REFERENCE) \
		--deposit $(CAPTURE_1_3_DIR)/seed_$(seed)/spare_eco --out $(CAPTURE_1_3_DIR)/seed_$(seed)/synth_1_2 &&)

.PHONY: capture-sim-1.3
capture-sim-1.3: spare-eco function-eco
	@mkdir -p $(CAPTURE_1_3_DIR)
	@echo "$(CAPTURE_1_2_SEEDS)" | cmp -s - $(CAPTURE_1_3_DIR)/seeds.txt || echo "$(CAPTURE_1_2_SEEDS)" > $(CAPTURE_1_3_DIR)/seeds.txt
	$(call stage,capture_sim_1_3,$(SPARE_NETLIST) $(SPARE_ECO_DIR)/spares.csv $(CAPTURE_1_2_CHAINS) $(CAPTURE_1_2_REFERENCE) $(ROOT)/scripts/capture_sim.py \
		$(ROOT)/scripts/scan_shift.py $(ROOT)/scripts/capture_gates.py $(ROOT)/tests/scan/scan_capture_tb.sv \
		$(CAPTURE_1_3_DIR)/seeds.txt $(SIMS_1_3_FILES),rm -rf $(CAPTURE_1_3_DIR)/capture_sim_1_3.rpt $(CAPTURE_1_3_DIR)/seed_* \
		&& $(CAPTURE_1_3_SEED_RUNS) python3 scripts/capture_gates.py check --out $(CAPTURE_1_3_DIR)/gates.rpt \
			--runs $(foreach seed,$(CAPTURE_1_2_SEEDS),$(CAPTURE_1_3_DIR)/seed_$(seed)/spare_eco) \
		&& cat $(CAPTURE_1_3_DIR)/gates.rpt $(foreach seed,$(CAPTURE_1_2_SEEDS),\
			$(CAPTURE_1_3_DIR)/seed_$(seed)/spare_eco/capture_sim.rpt $(CAPTURE_1_3_DIR)/seed_$(seed)/synth_1_2/capture_sim.rpt) \
			> $(CAPTURE_1_3_DIR)/capture_sim_1_3.rpt,$(CAPTURE_1_3_DIR)/capture_sim_1_3.rpt)
	@cat $(CAPTURE_1_3_DIR)/gates.rpt

RESET_X_1_3_DIR = $(BUILD)/reset_x_1_3

.PHONY: reset-x-1.3
reset-x-1.3: spare-eco reset-x
	@mkdir -p $(RESET_X_1_3_DIR)
	@cd $(ROOT); \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_1_2_CELLS) $(SPARE_NETLIST) +layout_netlist $(RESET_X_1_2_OPTIONS)) \
		> $(RESET_X_1_3_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_1_3_DIR)/netlist.log; \
	log=$(RESET_X_1_3_DIR)/netlist.log; \
	if grep -q "^RESET-X PASS" $$log && ! grep -q "RESET-X FAIL" $$log && grep -q "^CROSSING_OFFSET read 5 times" $$log; then \
		echo "reset-x release 1.3 netlist: pass, log in $$log"; \
	else \
		grep "RESET-X FAIL" $$log | head -n 10 || true; \
		grep -q "^CROSSING_OFFSET read 5 times" $$log || echo "no line showing five reads of CROSSING_OFFSET in $$log"; \
		echo "reset-x release 1.3 netlist: FAILED, see $$log"; \
		exit 1; \
	fi
