# ============================================================================
# tools.mk: commands of the project's EDA tools
# ============================================================================

# Tool commands
# The Makefile and the tests call the tools only through these variables.
SYNTH_RUN   ?= gatesyn tools/synth.tcl
PNR_RUN     ?= laypnr -exit
SIM_RUN     ?= poppy sim
EQUIV_RUN   ?= eqcheck --config
TOOL_NAMES  := gatesyn laypnr poppy eqcheck

# Scripts in tools/, callable from any folder
TOOLS_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_FOUR_STATE  ?= $(TOOLS_DIR)/sim.sh
EQUIV_PROVE     ?= python3 $(TOOLS_DIR)/ci/equiv.py
TOOL_LOG_FAULTS ?= $(TOOLS_DIR)/ci/log_faults.sh
