# REGISTER COMPARISON OF TWO SYNTHESES
# $(call REGISTERS_JOB,FOLDER) writes the job that pairs the registers of in/golden.v and in/candidate.v
# by name; REGISTERS_CHECK runs it in the folder that the ECO patch script names as {dir}.
REGISTERS_JOB = rm -rf $(1) && mkdir -p $(1)/in && sed -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@THREADS@|$(THREADS)|" \
	-e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(ROOT)/tools/equivalence/registers.yaml > $(1)/job.yaml
REGISTERS_CHECK = cd {dir} && $(EQUIV) --config job.yaml > round.log 2>&1
