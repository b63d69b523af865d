# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck
OPENROAD = openroad

export TOOL_THREADS ?= 8

# STAGE COMMANDS
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_splash -exit -threads $(TOOL_THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -exit
# The router's extraction reads a median 8% more capacitance a net than the sign-off's on the same layout (run r12), so
# routed stages are extracted by OpenROAD as the sign-off extracts them
EXTRACT_RUN = $(OPENROAD) -no_splash -no_init -exit -threads $(TOOL_THREADS)

# Hold repair names its cells hold<N>
export HOLD_NAME_PATTERN = hold*

# Hooks are sourced by the stages where a step needs a command of the router's own
export FLOW_HOOKS = tools/hooks

SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk
PNR_TOOL_FILES = tools/tools.mk
# A stage's hooks are named after it
hooks = $(wildcard $(FLOW_HOOKS)/$(1)*.tcl)

tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version
	@$(OPENROAD) -version
