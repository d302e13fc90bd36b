# Thread count is pinned so that layout results repeat from run to run.
THREADS ?= 4

SYNTH := gatesyn --no-guess
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy sim
EQUIV := eqcheck

# A new tool version redoes every stage.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# SYNTHESIS
# tools/synth.tcl reads ROOT, DESIGN, RTL_FILES, PLATFORM_DIR, THREADS and STAGE_DIR from the environment.
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl

# LAYOUT
# $(call PNR_RUN,SCRIPT)
PNR_RUN = $(PNR) $(1)

# EQUIVALENCE
# The job compares the mapped netlist with the RTL reference that synthesis writes, guided by its stages.
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# build folder with every input one level below.
EQUIV_CELL_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQUIV_CELL_LIBS))))

# $(call EQUIV_RUN,FOLDER,NETLIST,SYNTH FOLDER)
EQUIV_RUN = rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/checker.log && mkdir -p $(1)/in \
	&& cp $(3)/reference.v $(3)/reference.v.boxes $(1)/in/ && cp $(2) $(1)/in/netlist.v && cp -r $(3)/stages $(1)/in/stages \
	&& sed -e "s|@NETLIST@|netlist.v|" -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(ROOT)/tools/equivalence/job.yaml > $(1)/job.yaml \
	&& cd $(1) && $(EQUIV) --config job.yaml

# SIMULATION
# $(call SIM_RUN,TOP,FILE LIST,MORE FILES), four-state from an unknown start.
SIM_RUN = $(SIM) --threads $(THREADS) --top $(1) -f $(2) $(3)
# Netlists run on the kit's cell models with their timing blocks left out.
SIM_NETLIST_RUN = $(SIM) --threads $(THREADS) -nospecify --top $(1) -f $(2) $(3)
