# Tool commands for the project Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck
SIM_TOOL := poppy

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_DONT_USE := sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# The search of high effort, for a level that needs its area back
SYNTH_HIGH_EFFORT := -effort high

# place and route: one Tcl script a stage, OpenROAD commands
PNR_RUN = $(PNR_TOOL) -exit
# Block abstracts keep their real shapes within 3 um of the edges, so that
# wires into the pins there stay clear of the closed interior.
ABSTRACT_LEF_OPTIONS := -edge_detail 3

# equivalence: reference, job file and run in one script
EQ_RUN = tools/eqcheck/run.sh
EQ_BUDGET_S := 900
# two netlists of one level, registers paired by name
EQ_NETLISTS_RUN = tools/eqcheck/netlists.sh
# registers that such a run found different: $(call EQ_DIFFERENCES,FOLDER)
EQ_DIFFERENCES_SCRIPT := tools/eqcheck/differences.py
EQ_DIFFERENCES = python3 $(EQ_DIFFERENCES_SCRIPT) $(1)/eqcheck_netlists/report.json

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL); do \
	printf '%s: ' $$tool; $$tool --version 2>&1 | head -n 1; done

# every tool that the flow calls must be on the path
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
