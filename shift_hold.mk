# Scan shift hold at each corner, on a routed netlist with the parasitics of the sign-off run that judged it

LAYOUT_DIR ?= $(FLOW_DIR)/final
SHIFT_HOLD_NETLIST ?= $(LAYOUT_DIR)/$(DESIGN_NAME).v
SHIFT_HOLD_DIR ?= build/shift_hold
SHIFT_HOLD_CORNERS = slow fast

# Time with OpenROAD, the sign-off command's own timer, to give its slacks exactly. The layout tool's
# timer named the same paths, with slacks up to 0.5 ps apart.
SHIFT_HOLD_RUN ?= $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: shift-hold $(addprefix shift-hold-,$(SHIFT_HOLD_CORNERS))

shift-hold: $(addprefix shift-hold-,$(SHIFT_HOLD_CORNERS))

# One corner a session, so that no corner's delays leak into another's
$(addprefix shift-hold-,$(SHIFT_HOLD_CORNERS)): shift-hold-%:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@echo "shift hold $*: timing $(SHIFT_HOLD_NETLIST) with $(SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_$*).spef"
	@SHIFT_HOLD_CORNER=$* SHIFT_HOLD_NETLIST=$(SHIFT_HOLD_NETLIST) SHIFT_HOLD_SPEF=$(SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_$*).spef \
	  SHIFT_HOLD_REPORT=$(SHIFT_HOLD_DIR)/shift_hold_$*.rpt $(SHIFT_HOLD_RUN) flow/shift_hold.tcl > $(SHIFT_HOLD_DIR)/shift_hold_$*.log 2>&1 \
	  || { grep -h "^shift hold $*:" $(SHIFT_HOLD_DIR)/shift_hold_$*.log || tail -20 $(SHIFT_HOLD_DIR)/shift_hold_$*.log; \
	       rm -f $(SHIFT_HOLD_DIR)/shift_hold_$*.rpt; exit 1; }
	@grep -h "^shift hold $*: .* slack" $(SHIFT_HOLD_DIR)/shift_hold_$*.log

# Recovery, removal and the clock entry's slews at each corner, in the functional mode, the same way
RESET_TIMING_DIR ?= build/reset_timing
.PHONY: reset-timing $(addprefix reset-timing-,$(SHIFT_HOLD_CORNERS))

reset-timing: $(addprefix reset-timing-,$(SHIFT_HOLD_CORNERS))

$(addprefix reset-timing-,$(SHIFT_HOLD_CORNERS)): reset-timing-%:
	@mkdir -p $(RESET_TIMING_DIR)
	@echo "reset timing $*: timing $(SHIFT_HOLD_NETLIST) with $(SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_$*).spef"
	@RESET_TIMING_CORNER=$* RESET_TIMING_NETLIST=$(SHIFT_HOLD_NETLIST) RESET_TIMING_SPEF=$(SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_$*).spef \
	  RESET_TIMING_REPORT=$(RESET_TIMING_DIR)/reset_timing_$*.rpt $(SHIFT_HOLD_RUN) flow/reset_timing.tcl > $(RESET_TIMING_DIR)/reset_timing_$*.log 2>&1 \
	  || { grep -h "^reset timing $*:" $(RESET_TIMING_DIR)/reset_timing_$*.log || tail -20 $(RESET_TIMING_DIR)/reset_timing_$*.log; \
	       rm -f $(RESET_TIMING_DIR)/reset_timing_$*.rpt; exit 1; }
	@grep -h -e "^reset timing $*: .* slack" -e "^reset timing $*: slew" $(RESET_TIMING_DIR)/reset_timing_$*.log
