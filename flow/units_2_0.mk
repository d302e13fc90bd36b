ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD ?= $(ROOT)/build/flow_2_0
UNIT_DIR = $(BUILD)/units

# CROSSING NUMBER
# slot_control is given apart from the file list, so that the fault run can take a changed copy.
CROSSING_DIR = $(UNIT_DIR)/crossing_number
CROSSING_LIST := tests/units/crossing_number.f
CROSSING_RTL ?= $(ROOT)/rtl/slot_control.sv

.PHONY: unit-sim unit-sim-crossing unit-sim-fault
unit-sim: unit-sim-crossing

unit-sim-crossing:
	@mkdir -p $(CROSSING_DIR)
	@cd $(ROOT); \
	$(call SIM_RUN,crossing_number_tb,$(CROSSING_LIST),$(CROSSING_RTL)) > $(CROSSING_DIR)/sim.log 2>&1 \
		|| echo "CROSSING NUMBER FAIL: simulator exit code $$?" >> $(CROSSING_DIR)/sim.log
	@if grep -q "^CROSSING NUMBER PASS" $(CROSSING_DIR)/sim.log && ! grep -q "FAIL" $(CROSSING_DIR)/sim.log; then \
		grep "^CROSSING NUMBER PASS" $(CROSSING_DIR)/sim.log; \
		echo "unit-sim crossing number: pass, log in $(CROSSING_DIR)/sim.log"; \
	else \
		grep "FAIL" $(CROSSING_DIR)/sim.log | head -n 10 || true; \
		echo "unit-sim crossing number: FAILED, see $(CROSSING_DIR)/sim.log"; \
		exit 1; \
	fi

# The same bench on a copy of slot_control whose number ignores the ring reset's clear of the offset.
# It passes only when the bound assertion and the bench's own compare both report the fault.
FAULT_DIR = $(UNIT_DIR)/crossing_number_fault

unit-sim-fault:
	@mkdir -p $(FAULT_DIR)
	@sed 's/if (offset_cleared) begin/if (1'"'"'b0) begin/' $(ROOT)/rtl/slot_control.sv > $(FAULT_DIR)/slot_control.sv
	@if cmp -s $(ROOT)/rtl/slot_control.sv $(FAULT_DIR)/slot_control.sv; then \
		echo "unit-sim fault: FAILED, the fault was not put into the copy"; exit 1; \
	fi
	@$(MAKE) -f $(ROOT)/flow/units_2_0.mk unit-sim-crossing CROSSING_DIR=$(FAULT_DIR) \
		CROSSING_RTL=$(FAULT_DIR)/slot_control.sv > $(FAULT_DIR)/make.log 2>&1 \
		&& { echo "unit-sim fault: FAILED, the bench passed on the faulty copy"; exit 1; } || true
	@if grep -q "CROSSING NUMBER FAIL: .*u_crossing_number_check.* took" $(FAULT_DIR)/sim.log \
		&& grep -q "CROSSING NUMBER FAIL: edge .* gave" $(FAULT_DIR)/sim.log; then \
		grep -m 2 "CROSSING NUMBER FAIL" $(FAULT_DIR)/sim.log; \
		echo "unit-sim fault: pass, the faulty copy failed as expected, log in $(FAULT_DIR)/sim.log"; \
	else \
		echo "unit-sim fault: FAILED, the faulty copy did not fail on the crossing number, see $(FAULT_DIR)/sim.log"; \
		exit 1; \
	fi
