ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := tpg_quadrant
BUILD_2_0 ?= $(ROOT)/build/flow_2_0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD = $(BUILD_2_0)
export ROOT DESIGN PLATFORM_DIR THREADS FLOW_BUILD

FINAL_2_0 = $(BUILD_2_0)/final
CHAINS_2_0 = $(BUILD_2_0)/place/scan_chains.json
SPARES_2_0 ?= $(BUILD_2_0)/spare_list/spares.csv
SPARE_STAGE_2_0 ?= $(BUILD_2_0)/spares/spares.csv

.DEFAULT_GOAL := checks-2.0

# The layout tools run one at a time, each on THREADS threads.
.NOTPARALLEL:

# CHECK RUNNER
# These targets build nothing. A missing or empty input fails before anything runs, and a step passes
# only when it exits with 0 and its log holds the step's own pass line.
CHECK_DIR = $(BUILD_2_0)/checks

# $(call require,FILES)
define require
@missing=""; \
for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "missing or empty:$$missing"; echo "FAILED before any step"; exit 1; fi
endef

# $(call step,NAME,COMMAND,PASS LINE)
define step
@mkdir -p $(CHECK_DIR)
@status=0; (cd $(ROOT) && $(2)) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status = 0 ] && grep -Eq '$(3)' $(CHECK_DIR)/$(1).log; then \
	grep -E '$(3)' $(CHECK_DIR)/$(1).log | tail -n 1; \
	echo "$(1): pass, log in $(CHECK_DIR)/$(1).log"; \
else \
	tail -n 30 $(CHECK_DIR)/$(1).log; \
	[ $$status = 0 ] || echo "$(1): exit code $$status"; \
	grep -Eq '$(3)' $(CHECK_DIR)/$(1).log || echo "$(1): no line matching '$(3)' in the log"; \
	echo "$(1): FAILED, see $(CHECK_DIR)/$(1).log"; \
	exit 1; \
fi
endef

.PHONY: checks-2.0 clock-report-2.0 gating-report-2.0 cell-report-2.0 scan-sim-2.0 capture-seeds-2.0 \
	capture-sim-2.0 reset-x-2.0 views-2.0 views-check-2.0 ir-final-2.0 layout-check-2.0 layout-check-place-2.0

checks-2.0: clock-report-2.0 gating-report-2.0 cell-report-2.0 scan-sim-2.0 capture-sim-2.0 reset-x-2.0 \
	views-2.0 views-check-2.0 ir-final-2.0 layout-check-2.0

# LAYOUT REPORTS
# The report scripts of release 1.0 on the final database, into reports/ of the build folder.
REPORT_DIR = $(BUILD_2_0)/reports

clock-report-2.0:
	$(call require,$(FINAL_2_0)/$(DESIGN).odb $(FINAL_2_0)/$(DESIGN).spef)
	$(call step,clock_report,REPORT_STAGE=final $(call PNR_RUN,scripts/clock_report.tcl),^clock-report: PASS)
	@cat $(REPORT_DIR)/clock_final.rpt

# The gate enables are judged against the worst slack of release 1.4, the floor of release 2.0, and
# compared with release 1.1 as well.
GATING_2_0_FLOOR ?= 145.6
GATING_2_0_REFERENCES ?= 1.1=170.6 1.4=145.6
GATING_2_0_SHARE ?= 85.0

gating-report-2.0:
	$(call require,$(FINAL_2_0)/$(DESIGN).odb $(FINAL_2_0)/$(DESIGN).spef)
	$(call step,gating_report,REPORT_STAGE=final $(call PNR_RUN,scripts/gating_report.tcl),^gating-report: PASS)
	$(call step,enable_slack,python3 scripts/enable_slack.py --report $(REPORT_DIR)/gating_final.rpt \
		--floor $(GATING_2_0_FLOOR) --share $(GATING_2_0_SHARE) $(addprefix --reference ,$(GATING_2_0_REFERENCES)) \
		--out $(REPORT_DIR)/enable_slack_final.rpt,^enable-slack: PASS)
	@cat $(REPORT_DIR)/enable_slack_final.rpt

# Each spare group holds the release 1.3 mix and a second tie cell, placed as fixed instances.
SPARE_2_0_GROUP_CELLS ?= 17
SPARE_2_0_GROUP_TIES ?= 2
SPARE_2_0_STATUS ?= FIXED

cell-report-2.0:
	$(call require,$(FINAL_2_0)/$(DESIGN).def $(SPARES_2_0))
	$(call step,cell_report,python3 scripts/cell_report.py --stage final --def $(FINAL_2_0)/$(DESIGN).def \
		--out $(REPORT_DIR)/cells_final.rpt,^cell-report: PASS)
	$(call step,spare_count,python3 scripts/spare_count.py --def $(FINAL_2_0)/$(DESIGN).def --spares $(SPARES_2_0) \
		--group-cells $(SPARE_2_0_GROUP_CELLS) --group-ties $(SPARE_2_0_GROUP_TIES) --status $(SPARE_2_0_STATUS) \
		--out $(REPORT_DIR)/spares_final.rpt,^spare-count: PASS)
	@cat $(REPORT_DIR)/cells_final.rpt $(REPORT_DIR)/spares_final.rpt

# SCAN SHIFT
# The final netlist with the chain order of the stitching, or another stage's netlist in SCAN_2_0_NETLIST.
# Spare flops are on no chain.
SCAN_2_0_DIR = $(BUILD_2_0)/scan_sim
SCAN_2_0_NETLIST ?= $(FINAL_2_0)/$(DESIGN).v

scan-sim-2.0:
	$(call require,$(SCAN_2_0_NETLIST) $(CHAINS_2_0))
	$(call step,scan_sim,SCAN_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/scan_shift.py \
		--netlist $(SCAN_2_0_NETLIST) --chains $(CHAINS_2_0) --out $(SCAN_2_0_DIR),^scan shift: PASS)

# SCAN CAPTURE
# Each seed loads the final netlist through its chains, with the spare flops left out of the register
# states, and deposits that state into the release 2.0 synthesis, which must capture the same. The gate
# check then needs every regional gate open at one seed and closed at another.
#
# The seeds come from flow/2_0/capture_seeds.txt, which make capture-seeds-2.0 writes with the sha256 of
# the chain file that it searched. Another chain order loads other values into the gate registers, so the
# capture fails when the chain file has changed since.
CAPTURE_2_0_DIR = $(BUILD_2_0)/capture_sim
CAPTURE_2_0_SEED_FILE ?= $(ROOT)/flow/2_0/capture_seeds.txt
CAPTURE_2_0_KEEP ?= 12
CAPTURE_2_0_MOST ?= 4
CAPTURE_2_0_REFERENCE ?= $(BUILD_2_0)/synth/$(DESIGN).v
CAPTURE_2_0_UNSEEN ?=

capture-seeds-2.0:
	$(call require,$(CHAINS_2_0))
	$(call step,capture_seeds,python3 scripts/capture_gates.py seeds --chains $(CHAINS_2_0) \
		--keep $(CAPTURE_2_0_KEEP) --most $(CAPTURE_2_0_MOST),^seeds [0-9 ]+$$)
	@seeds=$$(sed -n 's/^seeds //p' $(CHECK_DIR)/capture_seeds.log); \
	mkdir -p $(dir $(CAPTURE_2_0_SEED_FILE)); \
	{ echo "# Generated by make capture-seeds-2.0 from the chain file of the release 2.0 database."; \
	  echo "chains $$(sha256sum $(CHAINS_2_0) | cut -c1-64)"; \
	  echo "seeds $$seeds"; } > $(CAPTURE_2_0_SEED_FILE); \
	cat $(CAPTURE_2_0_SEED_FILE)

CAPTURE_2_0_SEEDS = $(shell sed -n 's/^seeds //p' $(CAPTURE_2_0_SEED_FILE) 2>/dev/null)
CAPTURE_2_0_RUN = CAPTURE_SIM='$(call SIM_NETLIST_RUN,{top},{files},)' python3 scripts/capture_sim.py --chains $(CHAINS_2_0)
CAPTURE_2_0_SEED_RUNS = $(foreach seed,$(CAPTURE_2_0_SEEDS),\
	$(CAPTURE_2_0_RUN) --seed $(seed) --netlist $(FINAL_2_0)/$(DESIGN).v --spares $(SPARES_2_0) \
		--out $(CAPTURE_2_0_DIR)/seed_$(seed)/final \
	&& $(CAPTURE_2_0_RUN) --seed $(seed) --netlist $(CAPTURE_2_0_REFERENCE) \
		--deposit $(CAPTURE_2_0_DIR)/seed_$(seed)/final --out $(CAPTURE_2_0_DIR)/seed_$(seed)/synth &&)
CAPTURE_2_0_GATES = python3 scripts/capture_gates.py check --out $(CAPTURE_2_0_DIR)/gates.rpt \
	$(if $(CAPTURE_2_0_UNSEEN),--unseen $(CAPTURE_2_0_UNSEEN)) \
	--runs $(foreach seed,$(CAPTURE_2_0_SEEDS),$(CAPTURE_2_0_DIR)/seed_$(seed)/final)

capture-sim-2.0:
	$(call require,$(FINAL_2_0)/$(DESIGN).v $(CHAINS_2_0) $(SPARES_2_0) $(CAPTURE_2_0_REFERENCE))
	@if [ ! -s $(CAPTURE_2_0_SEED_FILE) ]; then \
		echo "capture_sim: FAILED, no seed file $(CAPTURE_2_0_SEED_FILE), run make capture-seeds-2.0 and commit it"; \
		exit 1; \
	fi; \
	recorded=$$(sed -n 's/^chains //p' $(CAPTURE_2_0_SEED_FILE)); \
	actual=$$(sha256sum $(CHAINS_2_0) | cut -c1-64); \
	if [ "$$recorded" != "$$actual" ]; then \
		echo "$(CAPTURE_2_0_SEED_FILE) was searched on chain file $$recorded, not on $(CHAINS_2_0) ($$actual)"; \
		echo "capture_sim: FAILED, run make capture-seeds-2.0 and commit the seed file"; \
		exit 1; \
	fi; \
	[ -n "$(CAPTURE_2_0_SEEDS)" ] || { echo "capture_sim: FAILED, no seeds line in $(CAPTURE_2_0_SEED_FILE)"; exit 1; }
	@rm -rf $(CAPTURE_2_0_DIR) && mkdir -p $(CAPTURE_2_0_DIR)
	$(call step,capture_sim,$(CAPTURE_2_0_SEED_RUNS) $(CAPTURE_2_0_GATES),^CAPTURE-GATES PASS)
	@cat $(CAPTURE_2_0_DIR)/gates.rpt
	@for seed in $(CAPTURE_2_0_SEEDS); do \
		for run in final synth; do \
			printf "seed %-6s %-6s %s\n" $$seed $$run "$$(tail -n 1 $(CAPTURE_2_0_DIR)/seed_$$seed/$$run/capture_sim.rpt)"; \
		done; \
	done

# RESET FROM AN UNKNOWN START
# The bench of release 1.4 with its plusargs, on the release 2.0 RTL and on its synthesis. The kit's
# cell models carry the RVT names, so copies renamed for the LVT and SLVT cells are made first. A run
# passes only with the bench's pass line, no failure, the five reads of CROSSING_OFFSET and the line of
# the header checks.
RESET_X_2_0_DIR = $(BUILD_2_0)/reset_x
RESET_X_2_0_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
RESET_X_2_0_RTL ?= $(addprefix $(ROOT)/,$(RESET_X_2_0_RTL_FILES))
RESET_X_2_0_NETLIST ?= $(BUILD_2_0)/synth/$(DESIGN).v
RESET_X_2_0_OPTIONS ?= +crossing_offset +crossing_set
RESET_X_2_0_LINES = "^RESET-X PASS" "^CROSSING_OFFSET read 5 times" "^header bits 25 and 26 checked in [1-9][0-9]* frames"

reset-x-2.0:
	$(call require,$(RESET_X_2_0_RTL) $(RESET_X_2_0_NETLIST))
	@mkdir -p $(RESET_X_2_0_DIR)
	@for flavour in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v > $(RESET_X_2_0_DIR)/cells_$$flavour.v; \
	done
	@cd $(ROOT); \
	$(call SIM_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_2_0_DIR)/cells_L.v $(RESET_X_2_0_RTL) $(RESET_X_2_0_OPTIONS)) \
		> $(RESET_X_2_0_DIR)/rtl.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_2_0_DIR)/rtl.log; \
	$(call SIM_NETLIST_RUN,reset_x_tb,tests/reset_x/files.f,$(RESET_X_2_0_DIR)/cells_L.v $(RESET_X_2_0_DIR)/cells_SL.v \
		$(RESET_X_2_0_NETLIST) $(RESET_X_2_0_OPTIONS)) \
		> $(RESET_X_2_0_DIR)/netlist.log 2>&1 || echo "RESET-X FAIL: simulator exit code $$?" >> $(RESET_X_2_0_DIR)/netlist.log; \
	failed=0; \
	for run in rtl netlist; do \
		log=$(RESET_X_2_0_DIR)/$$run.log; \
		missing=""; \
		for line in $(RESET_X_2_0_LINES); do \
			grep -q "$$line" $$log || missing="$$missing '$$line'"; \
		done; \
		if ! grep -q "RESET-X FAIL" $$log && [ -z "$$missing" ]; then \
			echo "reset-x release 2.0 $$run: pass, log in $$log"; \
		else \
			grep "RESET-X FAIL" $$log | head -n 10 || true; \
			[ -z "$$missing" ] || echo "no line matching$$missing in $$log"; \
			echo "reset-x release 2.0 $$run: FAILED, see $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# Abstract, the timing models of modes func and shift at SS and FF, each written in a session of its
# own, pin order and copies of the final netlist, parasitics, GDS and constraints, into views/. The
# models read copies of the two modes without their port drivers. The pins must stay those of release
# 1.4, so the pin order file must equal the committed one of release 1.4 below its first line, which
# names the target that wrote it.
VIEWS_2_0_DIR = $(BUILD_2_0)/views
VIEWS_2_0_PINS_1_4 ?= $(ROOT)/views/1.4/$(DESIGN).pins
VIEWS_2_0_RUN = VIEWS_2_0_SOURCE=$(FINAL_2_0) VIEWS_2_0_DIR=$(VIEWS_2_0_DIR)
VIEWS_2_0_MARKER = \# Generated by make views-2.0 from the release 2.0 database. Do not edit.

views-2.0:
	$(call require,$(addprefix $(FINAL_2_0)/$(DESIGN).,odb def v spef gds) $(VIEWS_2_0_PINS_1_4))
	@rm -rf $(VIEWS_2_0_DIR) && mkdir -p $(VIEWS_2_0_DIR)/model $(VIEWS_2_0_DIR)/sdc
	@cd $(ROOT) && for mode in func shift; do \
		sed '/set_driving_cell/d' constraints/$$mode.sdc > $(VIEWS_2_0_DIR)/model/$$mode.sdc; \
		if grep -q set_driving_cell $(VIEWS_2_0_DIR)/model/$$mode.sdc; then echo "views: set_driving_cell left in $$mode.sdc"; exit 1; fi; \
	done; \
	cp constraints/common.sdc $(VIEWS_2_0_DIR)/model/
	$(call step,views_abstract,VIEWS_2_0_STEP=abstract $(VIEWS_2_0_RUN) $(call PNR_RUN,flow/2_0/views.tcl),^views 2.0: abstract written)
	$(call step,views_func_slow,VIEWS_2_0_STEP=func_slow $(VIEWS_2_0_RUN) $(call PNR_RUN,flow/2_0/views.tcl),^views 2.0: timing model written)
	$(call step,views_func_fast,VIEWS_2_0_STEP=func_fast $(VIEWS_2_0_RUN) $(call PNR_RUN,flow/2_0/views.tcl),^views 2.0: timing model written)
	$(call step,views_test_slow,VIEWS_2_0_STEP=test_slow $(VIEWS_2_0_RUN) $(call PNR_RUN,flow/2_0/views.tcl),^views 2.0: timing model written)
	$(call step,views_test_fast,VIEWS_2_0_STEP=test_fast $(VIEWS_2_0_RUN) $(call PNR_RUN,flow/2_0/views.tcl),^views 2.0: timing model written)
	$(call step,views_pins,python3 scripts/pin_order.py --def $(FINAL_2_0)/$(DESIGN).def --out $(VIEWS_2_0_DIR)/$(DESIGN).pins \
		&& sed -i '1s/^# Generated by make views from the final DEF\./# Generated by make views-2.0 from the release 2.0 database./' \
			$(VIEWS_2_0_DIR)/$(DESIGN).pins \
		&& [ "$$(head -n 1 $(VIEWS_2_0_DIR)/$(DESIGN).pins)" = "$(VIEWS_2_0_MARKER)" ] \
		&& diff <(tail -n +2 $(VIEWS_2_0_PINS_1_4)) <(tail -n +2 $(VIEWS_2_0_DIR)/$(DESIGN).pins) \
		&& echo "views 2.0 pins: PASS with the pins and pin order of $(VIEWS_2_0_PINS_1_4)",^views 2.0 pins: PASS)
	@cd $(ROOT) && cp constraints/*.sdc $(VIEWS_2_0_DIR)/sdc/ && cp $(addprefix $(FINAL_2_0)/$(DESIGN).,v spef gds) $(VIEWS_2_0_DIR)/
	$(call step,views_check,VIEWS_2_0_STEP=check $(VIEWS_2_0_RUN) sta -no_init -no_splash -exit flow/2_0/views.tcl,^views 2.0 check: [0-9]+ ports)

# VIEWS CHECK
# Each timing model, alone in a wrapper, and the flat final database are timed at each corner, the func
# models under mode func and the test models under mode shift, and each port group's worst setup and hold
# slack must agree. Run make views-2.0 first.
VIEWS_CHECK_2_0_DIR = $(BUILD_2_0)/views_check
VIEWS_CHECK_2_0_RUN = VIEWS_RELEASE=2.0 VIEWS_1_2_CHECK_DIR=$(VIEWS_CHECK_2_0_DIR) \
	VIEWS_1_2_CHECK_SS_LIB=$(VIEWS_2_0_DIR)/$(DESIGN)_ss.lib VIEWS_1_2_CHECK_FF_LIB=$(VIEWS_2_0_DIR)/$(DESIGN)_ff.lib \
	VIEWS_1_2_CHECK_TEST_SS_LIB=$(VIEWS_2_0_DIR)/$(DESIGN)_test_ss.lib VIEWS_1_2_CHECK_TEST_FF_LIB=$(VIEWS_2_0_DIR)/$(DESIGN)_test_ff.lib \
	VIEWS_1_2_CHECK_SOURCE=$(FINAL_2_0) sta -no_init -no_splash -exit scripts/check_views_1_2.tcl

views-check-2.0:
	$(call require,$(addprefix $(VIEWS_2_0_DIR)/$(DESIGN)_,ss.lib ff.lib test_ss.lib test_ff.lib) $(addprefix $(FINAL_2_0)/$(DESIGN).,v spef))
	@rm -rf $(VIEWS_CHECK_2_0_DIR)
	$(call step,views_check_timing,$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach view,model flat,\
		VIEWS_1_2_CHECK_STEP=$(view) VIEWS_1_2_CHECK_MODE=$(mode) VIEWS_1_2_CHECK_CORNER=$(corner) $(VIEWS_CHECK_2_0_RUN) &&))) \
		VIEWS_1_2_CHECK_STEP=compare $(VIEWS_CHECK_2_0_RUN),^views 2.0 check: PASS)
	@cat $(VIEWS_CHECK_2_0_DIR)/views_2_0_check.rpt

# STATIC DROP
# On the final database with its extraction and tree. IR_2_0_STAGE=place takes the placed one, as
# release 1.0 did.
IR_2_0_STAGE ?= final

ir-final-2.0:
	$(call require,$(BUILD_2_0)/$(IR_2_0_STAGE)/$(DESIGN).odb $(BUILD_2_0)/floorplan/geometry.tcl)
	$(call step,ir_$(IR_2_0_STAGE),IR_STAGE=$(IR_2_0_STAGE) $(call PNR_RUN,flow/2_0/ir.tcl),^ir: PASS)
	@grep -E '^ir: (VDD|VSS) worst drop' $(CHECK_DIR)/ir_$(IR_2_0_STAGE).log

# LAYOUT CHECK
# The floorplan, pin, macro, scan and layer items and the spare list on the final DEF.
LAYOUT_CHECK_2_0_FLAGS ?= --settings flow/2_0/settings.tcl --spares-unchanged --tie-fanout

layout-check-2.0:
	$(call require,$(FINAL_2_0)/$(DESIGN).def $(SPARE_STAGE_2_0))
	$(call step,layout_check,python3 scripts/check_layout.py --def $(FINAL_2_0)/$(DESIGN).def --spares $(SPARE_STAGE_2_0) \
		$(LAYOUT_CHECK_2_0_FLAGS),^$(DESIGN).def: 0 failed$$)

# The same items on the placed design: the DEF of the spares stage, the last before the clock tree,
# with that stage's spare list and the release 2.0 floorplan. CI runs it after make spares-2.0.
# LAYOUT_CHECK_PLACE_2_0_DEF names another DEF.
LAYOUT_CHECK_PLACE_2_0_DEF ?= $(BUILD_2_0)/spares/$(DESIGN).def
GEOMETRY_2_0 = $(BUILD_2_0)/floorplan/geometry.json

layout-check-place-2.0:
	$(call require,$(LAYOUT_CHECK_PLACE_2_0_DEF) $(SPARE_STAGE_2_0) $(GEOMETRY_2_0))
	$(call step,layout_check_place,python3 scripts/check_layout.py --def $(LAYOUT_CHECK_PLACE_2_0_DEF) \
		--geometry $(GEOMETRY_2_0) --spares $(SPARE_STAGE_2_0) $(LAYOUT_CHECK_2_0_FLAGS),^$(notdir $(LAYOUT_CHECK_PLACE_2_0_DEF)): 0 failed$$)
