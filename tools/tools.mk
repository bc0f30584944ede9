# ============================================================================
# tools.mk: commands of the project's EDA tools
# ============================================================================
# The Makefile and the tests call the tools only through these variables.

SYNTH_RUN   ?= gatesyn tools/synth.tcl
PNR_RUN     ?= laypnr -exit
SIM_RUN     ?= poppy sim
EQUIV_RUN   ?= eqcheck --config
TOOL_NAMES  := gatesyn laypnr poppy eqcheck
