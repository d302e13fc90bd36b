SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

CONFIG := signoff/tpg_quadrant.toml
BUILD ?= $(CURDIR)/build/flow
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all synth floorplan pdn place ir equiv test check early layout-check picture clean

all: place

# FLOW
synth floorplan pdn place ir equiv:
	$(MAKE) -C flow $@ BUILD=$(BUILD)

# RESET FROM AN UNKNOWN START
.PHONY: reset-x
reset-x:
	$(MAKE) -C flow reset-x BUILD=$(BUILD)

# SCAN SHIFT SIMULATION
.PHONY: scan-sim
scan-sim:
	$(MAKE) -C flow scan-sim BUILD=$(BUILD)

# CHECKS
test:
	python3 -m pytest -q tests

check:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/checks

early: place
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(BUILD)/place/tpg_quadrant.def --out $(SIGNOFF_OUT)/early

layout-check: place
	FLOW_BUILD=$(BUILD) python3 scripts/check_layout.py

# Layout picture of the placed design, drawn by OpenROAD.
PICTURE ?= runs/layout_place.png
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/tpg_quadrant.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=1600 \
		openroad -no_init -no_splash -exit scripts/picture.tcl
	convert $(PICTURE) -resize 800x -colors 64 $(PICTURE)

clean:
	$(MAKE) -C flow clean BUILD=$(BUILD)
