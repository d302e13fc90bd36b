SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

CONFIG := signoff/tpg_quadrant.toml
BUILD ?= $(CURDIR)/build/flow
FLOW = $(MAKE) -C flow -f release_1_4.mk -f views_1_2.mk -f sims_1_2.mk -f views_1_3.mk -f sims_1_3.mk -f metal_eco.mk -f views_1_4.mk -f sims_1_4.mk BUILD=$(BUILD)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all synth floorplan pdn place ir equiv test check early layout-check picture clean

all: place-2.0

# FLOW
# Releases 1.0 and 1.1 are built from the copy of the sources that source-1.0 writes.
.PHONY: source-1.0
source-1.0 synth floorplan pdn place ir:
	$(FLOW) $@

# EQUIVALENCE
# The synthesized netlist against the RTL, and the release 1.2 ECO netlist against the patched RTL in
# mode func. equiv-synth runs the first alone.
.PHONY: equiv-synth equiv-1.2
equiv:
	$(FLOW) equiv equiv-1.2

equiv-synth:
	$(FLOW) equiv

equiv-1.2:
	$(FLOW) $@

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts route eco final gds picture-final
cts route eco final gds:
	$(FLOW) $@

# CAPTURE ECO
# Release 1.1: delay cells ahead of the lane input registers of the final database, for hold in capture.
.PHONY: capture-eco
capture-eco:
	$(FLOW) $@

# RELEASE 1.2
# The patch in eco/ on a copy of the sources, its synthesis, the patch of the layout and the functional
# ECO on the release 1.1 database.
.PHONY: source-1.2 synth-1.2 function-patch function-eco
source-1.2 synth-1.2 function-patch function-eco:
	$(FLOW) $@

# The floorplan, pin, macro, scan and layer items on the release 1.2 ECO database.
.PHONY: layout-check-1.2
layout-check-1.2: function-eco
	FLOW_BUILD=$(BUILD) python3 scripts/check_layout.py --def $(BUILD)/function_eco/tpg_quadrant.def

# Layout picture of the routed and filled design.
FINAL_PICTURE ?= runs/layout_final.png
picture-final: final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/tpg_quadrant.def PICTURE_PNG=$(FINAL_PICTURE) PICTURE_WIDTH=1600 \
		openroad -no_init -no_splash -exit scripts/picture.tcl
	convert $(FINAL_PICTURE) -resize 800x -colors 64 $(FINAL_PICTURE)

# Picture of the area of the release 1.2 ECO, with its added cells marked.
ECO_PICTURE ?= runs/r11_function_eco.png
ECO_PICTURE_AREA := 140 30 220 88
.PHONY: picture-1.2
picture-1.2: function-eco
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/function_eco/tpg_quadrant.def PICTURE_PNG=$(BUILD)/function_eco/area.png \
		PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=1400 openroad -no_init -no_splash -exit scripts/picture_eco.tcl
	python3 scripts/eco_picture.py --picture $(BUILD)/function_eco/area.png --area $(ECO_PICTURE_AREA) \
		--changes $(BUILD)/function_eco/changes.rpt --out $(ECO_PICTURE)

# HAND-OFF VIEWS
# views-check times each corner's model against the flat final database.
.PHONY: views views-check
views views-check:
	$(FLOW) $@

# Release 1.1 views from the ECO database, with the timing models of mode shift, and their check.
.PHONY: eco-views eco-views-check
eco-views eco-views-check:
	$(FLOW) $@

# Release 1.2 views, whose test models carry no arcs that mode shift excepts, and their check.
.PHONY: views-1.2 views-1.2-check
views-1.2 views-1.2-check:
	$(FLOW) $@

# RESET FROM AN UNKNOWN START
.PHONY: reset-x reset-x-eco
reset-x reset-x-eco:
	$(FLOW) $@

# SCAN SHIFT SIMULATION
.PHONY: scan-sim
scan-sim:
	$(FLOW) scan-sim

# SCAN CAPTURE SIMULATION
# CAPTURE_STAGE names the netlist (capture_eco by default, or final).
.PHONY: capture-sim
capture-sim:
	$(FLOW) capture-sim

# SIMULATIONS OF RELEASE 1.2
# Scan shift and capture on the ECO netlist with its own chain file, the capture also against the patched
# synthesis, and the reset from an unknown start.
.PHONY: scan-sim-1.2 capture-sim-1.2 reset-x-1.2
scan-sim-1.2 capture-sim-1.2 reset-x-1.2:
	$(FLOW) $@

# LAYOUT REPORTS
# STAGE names the database: place, cts, route (default) or final.
.PHONY: clock-report gating-report cell-report
clock-report gating-report cell-report:
	$(FLOW) $@

# CHECKS
# The model tests of the project's sources.
test:
	python3 -m pytest -q tests

# The model tests of the patched copies of releases 1.0, 1.2 and 1.4, each in its own run, since all
# import a model of the same name. The release 1.0 test of the design description's run list is left
# out on the copy, whose runs name the copy's case folders.
.PHONY: test-1.x
test-1.x: source-1.0 source-1.2 source-1.4
	python3 -m pytest -q $(BUILD)/release_1_0/tests -k "not test_design_lists_every_run"
	python3 -m pytest -q $(BUILD)/release_1_2/tests
	python3 -m pytest -q $(BUILD)/release_1_4/tests

check: source-1.0
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/checks

# The same checks on the patched sources of release 1.2.
CONFIG_1_2 := signoff/tpg_quadrant_1_2.toml
.PHONY: check-1.2
check-1.2: source-1.2
	signoff run $(CONFIG_1_2) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/checks_1_2

# The same checks on the patched sources of release 1.4.
CONFIG_1_4 := signoff/tpg_quadrant_1_4.toml
.PHONY: check-1.4
check-1.4: source-1.4
	signoff run $(CONFIG_1_4) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/checks_1_4

# The same checks on the release 2.0 sources, which are the project's own.
CONFIG_2_0 := signoff/tpg_quadrant_2_0.toml
.PHONY: check-2.0
check-2.0:
	signoff run $(CONFIG_2_0) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/checks_2_0

# RELEASE 2.0
# Its own stages and build folder, from synthesis of the project's sources to the GDS.
BUILD_2_0 ?= $(CURDIR)/build/flow_2_0
FLOW_2_0 = $(MAKE) -C flow -f release_2_0.mk BUILD_2_0=$(BUILD_2_0)
STAGES_2_0 := synth floorplan pdn place ir equiv equiv-place spares cts route final gds spare-list
.PHONY: $(addsuffix -2.0,$(STAGES_2_0))
$(addsuffix -2.0,$(STAGES_2_0)):
	$(FLOW_2_0) $(@:-2.0=)

early: place
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(BUILD)/place/tpg_quadrant.def --out $(SIGNOFF_OUT)/early

# Layout picture of release 2.0, routed and filled, with its spare groups marked.
PICTURE_2_0 ?= runs/r23_layout_2_0.png
.PHONY: picture-2.0
picture-2.0: final-2.0 spare-list-2.0
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_2_0)/final/tpg_quadrant.def PICTURE_PNG=$(BUILD_2_0)/final/layout.png \
		PICTURE_AREA="$(SPARE_PICTURE_AREA)" PICTURE_WIDTH=2000 openroad -no_init -no_splash -exit scripts/picture_eco.tcl
	python3 scripts/spare_picture.py --picture $(BUILD_2_0)/final/layout.png --area $(SPARE_PICTURE_AREA) \
		--spares $(BUILD_2_0)/spare_list/spares.csv --out $(PICTURE_2_0) --width 1000

# Early sign-off of release 2.0 on its placed design.
.PHONY: early-2.0
early-2.0: place-2.0
	signoff run $(CONFIG_2_0) $(SIGNOFF_FLAGS) --early $(BUILD_2_0)/place/tpg_quadrant.def --out $(SIGNOFF_OUT)/early_2_0

# The constraints of release 1.1, mode capture included, on the same placed design.
ECO_CONFIG := signoff/tpg_quadrant_eco.toml
.PHONY: early-eco
early-eco: place
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --early $(BUILD)/place/tpg_quadrant.def --out $(SIGNOFF_OUT)/early_eco

layout-check: place
	FLOW_BUILD=$(BUILD) python3 scripts/check_layout.py

# Layout picture of the placed design, drawn by OpenROAD.
PICTURE ?= runs/layout_place.png
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/tpg_quadrant.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=1600 \
		openroad -no_init -no_splash -exit scripts/picture.tcl
	convert $(PICTURE) -resize 800x -colors 64 $(PICTURE)

clean:
	$(FLOW) clean

# SIGN-OFF FROM THE SOURCES
# Every stage to GDS, the whole sign-off run and the project's own checks on the final database. Run it
# with an empty build folder to show that the build repeats: the record check compares the figures
# with runs/signoff.csv. SIGNOFF_FLAGS=--release applies the release bars.
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' scripts/signoff_flow.sh

# RELEASE 1.3
# Spare cells on the release 1.2 database, and the equivalence of its netlist with the patched RTL.
.PHONY: spare-eco equiv-1.3
spare-eco equiv-1.3:
	$(FLOW) $@

# The layout check, views and simulations of release 1.3, as those of release 1.2.
.PHONY: layout-check-1.3 views-1.3 views-1.3-check scan-sim-1.3 capture-sim-1.3 reset-x-1.3
layout-check-1.3 views-1.3 views-1.3-check scan-sim-1.3 capture-sim-1.3 reset-x-1.3:
	$(FLOW) $@

# Picture of the release 1.3 layout with its spare groups marked.
SPARE_PICTURE ?= runs/r13_spare_groups.png
SPARE_PICTURE_AREA := 0 0 251.424 127.44
.PHONY: picture-1.3
picture-1.3: spare-eco
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/spare_eco/tpg_quadrant.def PICTURE_PNG=$(BUILD)/spare_eco/layout.png \
		PICTURE_AREA="$(SPARE_PICTURE_AREA)" PICTURE_WIDTH=2000 openroad -no_init -no_splash -exit scripts/picture_eco.tcl
	python3 scripts/spare_picture.py --picture $(BUILD)/spare_eco/layout.png --area $(SPARE_PICTURE_AREA) \
		--spares $(BUILD)/spare_eco/spares.csv --out $(SPARE_PICTURE) --width 1000

# The spare groups nearest the registers that a header flag for the crossing number would join.
.PHONY: spare-case
spare-case: spare-eco
	python3 scripts/spare_case.py --def $(BUILD)/spare_eco/tpg_quadrant.def --spares $(BUILD)/spare_eco/spares.csv \
		--anchor 'offset write=u_config\.crossing_offset\[0\].*' --anchor 'alignment=u_slot_control\.aligned.*' \
		--anchor 'TWR slot 0=u_slot_control\.twr_first.*' --anchor 'header bit 25=u_framer\.upper_q\[25\].*'

# RELEASE 1.4
# The header's parity and crossing-number-set flag from the release 1.3 spares, in metal and vias alone,
# and the equivalence of its netlist with the patched RTL.
.PHONY: metal-eco equiv-1.4 layout-check-1.4
metal-eco equiv-1.4 layout-check-1.4:
	$(FLOW) $@

# Picture of the area of the release 1.4 change, with the used spare cells marked.
METAL_PICTURE ?= runs/r15_metal_eco.png
METAL_PICTURE_AREA := 150 40 250 105
.PHONY: picture-1.4
picture-1.4: metal-eco
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/metal_eco/tpg_quadrant.def PICTURE_PNG=$(BUILD)/metal_eco/area.png \
		PICTURE_AREA="$(METAL_PICTURE_AREA)" PICTURE_WIDTH=1600 openroad -no_init -no_splash -exit scripts/picture_eco.tcl
	python3 scripts/metal_picture.py --picture $(BUILD)/metal_eco/area.png --area $(METAL_PICTURE_AREA) \
		--map $(BUILD)/metal_eco/spare_map.csv --out $(METAL_PICTURE)

# The views and simulations of release 1.4, as those of release 1.3, with the chain file and spare map of the
# metal-only ECO.
.PHONY: views-1.4 views-1.4-check scan-sim-1.4 capture-sim-1.4 reset-x-1.4
views-1.4 views-1.4-check scan-sim-1.4 capture-sim-1.4 reset-x-1.4:
	$(FLOW) $@

# RELEASE 1.4 SOURCES
# The release 1.4 patch on a copy of the release 1.2 sources, and its synthesis.
.PHONY: source-1.4 synth-1.4
source-1.4 synth-1.4:
	$(FLOW) $@

# RELEASE 2.0 CHECKS
# The project's own checks and the hand-off views of release 2.0 read its database in BUILD_2_0 and
# build nothing (doc/checks_2_0.rst).
CHECKS_2_0 = $(MAKE) -C flow -f checks_2_0.mk BUILD_2_0=$(BUILD_2_0)

.PHONY: checks-2.0 clock-report-2.0 gating-report-2.0 cell-report-2.0 scan-sim-2.0 capture-seeds-2.0 capture-sim-2.0 \
	reset-x-2.0 views-2.0 views-check-2.0 ir-final-2.0 layout-check-2.0 layout-check-place-2.0
checks-2.0 clock-report-2.0 gating-report-2.0 cell-report-2.0 scan-sim-2.0 capture-seeds-2.0 capture-sim-2.0 \
reset-x-2.0 views-2.0 views-check-2.0 ir-final-2.0 layout-check-2.0 layout-check-place-2.0:
	$(CHECKS_2_0) $@

# RELEASE 2.0 UNIT SIMULATIONS
# The crossing number of slot_control with the offset register, and its run on a copy with a fault put in.
UNITS_2_0 = $(MAKE) -C flow -f units_2_0.mk
.PHONY: unit-sim unit-sim-fault
unit-sim unit-sim-fault:
	$(UNITS_2_0) $@
