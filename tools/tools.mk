# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
# The flow's stages and our own layout scripts run in the router, which takes OpenROAD's commands.
PNR := /usr/local/bin/laypnr
export OPENROAD_EXE := $(PNR)
PNR_RUN = $(PNR) -no_splash -exit

# Hooks in the router's own commands, added to the flow's variables
TOOL_HOOKS := $(CURDIR)/tools/hooks
export TOP_ROUTER_SETTINGS := $(TOOL_HOOKS)/fbc_top_settings.tcl
export PDN_RAIL_ENDS := $(TOOL_HOOKS)/pdn_rail_ends.tcl

# Hold repair options of the router, for the levels that name them in their flow settings. By default
# its hold repair also pads ends that meet the margin narrowly. With -hold_missed_only it pads only the
# ends that miss the margin.
export HOLD_MISSED_ONLY := -hold_missed_only

# EQUIVALENCE AND SIMULATION
EQCHECK := eqcheck
SIMULATOR := poppy

# VERSIONS
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(EQCHECK) --version
	@$(SIMULATOR) --version
.PHONY: tool-versions

# SIMULATION OF THE PROJECT'S OWN CHECKS
export SIMULATE := $(CURDIR)/tools/simulate
