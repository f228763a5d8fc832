# Tool bindings

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, which takes OpenROAD's command line and Tcl
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# simulation and equivalence
SIM := poppy
LEC := eqcheck

# hooks that the flow sources at fixed points of a stage
export FLOW_HOOKS := tools/hooks

# versions, for the run records
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(LEC) --version

.PHONY: tool-versions
