# Tool commands

SYNTHESIS = gatesyn
LAYOUT = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Synthesis runs its script with the settings in the environment
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout runs one flow script in batch, at the pinned thread count
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(THREADS)

# Tree builder options beyond OpenROAD's: a bound on skew, which the builder would otherwise spend on timing
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)
CTS_MACRO_TOOL_ARGS = -max_skew $(CTS_MACRO_MAX_SKEW)
export CTS_TOOL_ARGS CTS_MACRO_TOOL_ARGS

# Repair options beyond OpenROAD's: an ECO's repair moves no cell, so that only the cells it adds or
# sizes change place
ECO_REPAIR_TOOL_ARGS = -skip_cell_moves
export ECO_REPAIR_TOOL_ARGS

# Delay writer options beyond OpenROAD's: the timer leaves the flops' set and reset arcs out, and the writer
# gives them 0 unless it is told to work them out for the file
SDF_TOOL_ARGS = -compute_unused_arcs
export SDF_TOOL_ARGS

# Router commands beyond OpenROAD's, as procedures that the layout scripts call
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Versions for the stamps, so that a new tool release reruns its stages
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) -version 2>&1 | head -1)

# Every tool that the checks call must be installed
REQUIRED_TOOLS = signoff $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) openroad verilator yosys klayout jq python3 $(PYTHON_EXE)
.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool >/dev/null || { echo "check-tools: missing $$tool"; exit 1; }; done
	@echo "check-tools: all present"

# The layout tool's noise estimate and its repair setting, as procedures that the layout scripts call
export NOISE_HOOKS = tools/noise_hooks.tcl
