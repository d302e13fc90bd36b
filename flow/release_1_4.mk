# Release 1.4 builds on the stages of releases 1.0 to 1.3, whose make files and inputs stay as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))release_1_3.mk

R14_FILES := $(ROOT)/flow/release_1_4.mk

# RELEASE 1.4 SOURCES
# The release 1.2 patch and then the release 1.4 patch, applied in that order to a copy of the release
# sources, with the source list of release 1.2.
R14_PATCH := $(ROOT)/eco/release_1_4.patch
R14_DIR = $(BUILD)/release_1_4
R14_PREFIX = $(shell realpath -m --relative-to=$(ROOT) $(R14_DIR))

.PHONY: source-1.4
source-1.4:
	$(call stage,release_1_4,$(RELEASE_SOURCES) $(R10_PATCH) $(R12_PATCH) $(R14_PATCH) $(ROOT)/scripts/eco_source.py $(FLOW_FILES) $(R14_FILES),\
		python3 scripts/eco_source.py --patch $(R10_PATCH) --patch $(R12_PATCH) --patch $(R14_PATCH) --out $(R14_DIR) --prefix $(R14_PREFIX) \
		rtl tb model tests/cases tests/test_model.py design.json,$(R14_DIR)/design.json)

# SYNTHESIS OF RELEASE 1.4
# The unchanged synthesis script on the release 1.4 copy, with the cell count against release 1.2. The
# count script names the releases of 1.2 in its header, so the header is renamed rather than the script
# changed, which would redo the synthesis of release 1.2.
R14_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R14_DIR)/design.json'))['files']))")
SYNTH_1_4_DIR = $(BUILD)/synth_1_4

.PHONY: synth-1.4
synth-1.4: source-1.4 synth-1.2
	$(call stage,synth_1_4,$(R14_DIR)/design.json $(addprefix $(ROOT)/,$(R14_RTL_FILES)) $(SDC_FILES) $(ROOT)/tools/synth.tcl \
		$(FLOW_FILES) $(ROOT)/scripts/cell_count.py,\
		STAGE_DIR=$(SYNTH_1_4_DIR) RTL_FILES="$(R14_RTL_FILES)" $(SYNTH_RUN) \
		&& python3 scripts/cell_count.py --before $(SYNTH_1_2_DIR)/flavours.rpt --after $(SYNTH_1_4_DIR)/flavours.rpt \
		--out $(SYNTH_1_4_DIR)/count.rpt \
		&& sed -i '1s/release 1.1  release 1.2/release 1.2  release 1.4/' $(SYNTH_1_4_DIR)/count.rpt,$(SYNTH_1_4_DIR)/$(DESIGN).v)
