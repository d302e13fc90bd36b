# REGISTER COMPARISON OF TWO SYNTHESES
# $(call REGISTERS_JOB,FOLDER) writes the job that pairs the registers of in/golden.v and in/candidate.v
# by name; REGISTERS_CHECK runs it in the folder that the ECO patch script names as {dir}.
REGISTERS_JOB = rm -rf $(1) && mkdir -p $(1)/in && sed -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@THREADS@|$(THREADS)|" \
	-e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(ROOT)/tools/equivalence/registers.yaml > $(1)/job.yaml
REGISTERS_CHECK = cd {dir} && $(EQUIV) --config job.yaml > round.log 2>&1

# LAYOUT NETLIST AGAINST THE RTL, IN MODE FUNC
# $(call EQUIV_LAYOUT_RUN,FOLDER,NETLIST,RTL FILES,STAGES) writes the RTL reference without scan_out,
# which the RTL ties low while the layout drives it from the chains, compares the netlist without that
# port with scan_en and scan_mode held low, and leaves report.json in FOLDER.
EQUIV_REFERENCE_LIBS = $(addprefix --lib ,$(EQUIV_CELL_LIBS))
EQUIV_LAYOUT_RUN = rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/checker.log && mkdir -p $(1)/in \
	&& $(SYNTH) ref --top $(DESIGN) $(EQUIV_REFERENCE_LIBS) --remove-port scan_out --findings $(1)/reference.findings -o $(1)/in/reference.v $(3) \
	&& python3 $(ROOT)/scripts/remove_output.py --port scan_out $(2) $(1)/in/netlist.v && cp -r $(4) $(1)/in/stages \
	&& sed -e "s|@NETLIST@|netlist.v|" -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(ROOT)/tools/equivalence/job.yaml > $(1)/job.yaml \
	&& echo "constants: {scan_en: 0, scan_mode: 0}" >> $(1)/job.yaml \
	&& cd $(1) && $(EQUIV) --config job.yaml
