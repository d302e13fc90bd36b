# METAL-ONLY ECO OF RELEASE 1.4
# The header's parity and crossing-number-set flag from the spare cells of the release 1.3 database:
# connections only, the changed nets routed, checked as in the final stage, extracted as at sign-off,
# timed in every mode and merged to GDS.
METAL_ECO_DIR = $(BUILD)/metal_eco
METAL_FILES := $(ROOT)/flow/metal_eco.mk $(ROOT)/flow/metal_settings.tcl $(R13_FILES)
METAL_ECO_INPUTS := $(addprefix $(SPARE_ECO_DIR)/$(DESIGN).,odb spef) $(SPARE_ECO_DIR)/spares.csv $(FUNCTION_ECO_DIR)/scan_chains.json \
	$(LAYOUT_FILES) $(SDC_FILES) $(CAPTURE_FILES) $(METAL_FILES) $(ROOT)/flow/metal_eco.tcl $(ROOT)/flow/metal_eco_timing.tcl \
	$(ROOT)/flow/extract.tcl $(ROOT)/scripts/eco_patch.py $(ROOT)/scripts/gds_merge.py

.PHONY: metal-eco metal_eco
metal-eco: spare-eco
	$(call stage,metal_eco,$(METAL_ECO_INPUTS),python3 scripts/eco_patch.py tcl --json $(FUNCTION_ECO_DIR)/scan_chains.json \
		--name start_chains --out $(METAL_ECO_DIR)/start_chains.tcl \
		&& $(call PNR_RUN,flow/metal_eco.tcl) \
		&& $(call EXTRACT_RUN,$(METAL_ECO_DIR)/$(DESIGN).def,$(METAL_ECO_DIR)/$(DESIGN).spef) \
		&& $(call PNR_RUN,flow/metal_eco_timing.tcl) \
		&& $(PYTHON_EXE) scripts/gds_merge.py --def $(METAL_ECO_DIR)/$(DESIGN).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fakeram.*' --top $(DESIGN) --out $(METAL_ECO_DIR)/$(DESIGN).gds,$(METAL_ECO_DIR)/$(DESIGN).gds)

metal_eco: metal-eco

# EQUIVALENCE OF RELEASE 1.4
# The used spare flops keep their names in the layout. The copy that equivalence reads gives each the
# name of the register that the map pairs it with, as the patched synthesis names it.
EQUIV_1_4_DIR = $(shell mkdir -p $(BUILD)/equiv_1_4 && cd $(BUILD)/equiv_1_4 && pwd -P)

.PHONY: equiv-1.4
equiv-1.4: metal-eco synth-1.4
	$(call stage,equiv_1_4,$(METAL_ECO_DIR)/$(DESIGN).v $(METAL_ECO_DIR)/spare_map.csv $(R14_DIR)/design.json \
		$(addprefix $(ROOT)/,$(R14_RTL_FILES)) $(SYNTH_1_4_DIR)/$(DESIGN).v $(ROOT)/tools/equivalence/job.yaml \
		$(ROOT)/scripts/remove_output.py $(ROOT)/scripts/spare_names.py $(FLOW_FILES) $(METAL_FILES),\
		python3 scripts/spare_names.py --netlist $(METAL_ECO_DIR)/$(DESIGN).v --map $(METAL_ECO_DIR)/spare_map.csv \
		--synthesis $(SYNTH_1_4_DIR)/$(DESIGN).v --out $(EQUIV_1_4_DIR)/renamed.v \
		&& $(call EQUIV_LAYOUT_RUN,$(EQUIV_1_4_DIR),$(EQUIV_1_4_DIR)/renamed.v,$(addprefix $(ROOT)/,$(R14_RTL_FILES)),\
		$(SYNTH_1_4_DIR)/stages),$(EQUIV_1_4_DIR)/report.json)

# LAYOUT CHECK OF RELEASE 1.4
# The floorplan, pin, macro, scan and layer items on the release 1.4 DEF. Only the unused spare flops
# stand outside the chain and scan-enable items.
.PHONY: layout-check-1.4
layout-check-1.4: metal-eco
	cd $(ROOT) && python3 scripts/check_layout.py --def $(METAL_ECO_DIR)/$(DESIGN).def --spares $(METAL_ECO_DIR)/spares.csv
