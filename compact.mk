# Release 1.3: the compact derivative

COMPACT_DIR = build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_LAYOUT = $(COMPACT_FLOW_DIR)/final
COMPACT_CONFIG = signoff/wellfleet_fec_compact.toml
COMPACT_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-compact
COMPACT_OWN_CHECKS = utilization clock_tree power_grid tm2_spacing four_state scan_shift reset_tree

.PHONY: compact compact-signoff compact-own-checks $(addprefix compact-own-,$(COMPACT_OWN_CHECKS)) \
        compact-ci-flow compact-equivalence

# The derivative's layout to GDS, with its picture
compact:
	@$(MAKE) --no-print-directory VARIANT=compact final

# Sign-off of the derivative's layout, and the project's own checks on it
$(eval $(call signoff_parts,compact,$(COMPACT_CONFIG),$(COMPACT_SIGNOFF_DIR),$(COMPACT_LAYOUT),$(COMPACT_DIR),compact))

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
compact-own-checks:
	@python3 flow/own_checks.py --set compact --label "compact own-checks" --target compact-own- --log build/compact_own_ \
	  --make "$(MAKE)" $(COMPACT_OWN_CHECKS)

# Utilization on the first synthesized netlist, before scan, over the floorplan's core, and the ratio on the die
compact-own-utilization:
	python3 signoff/checks/utilization.py --netlist $(COMPACT_FLOW_DIR)/synth/$(DESIGN_NAME).v \
	  --def $(COMPACT_FLOW_DIR)/floorplan/$(DESIGN_NAME).def --target 65 --ratio 1.0

compact-own-clock_tree:
	CHECK_DEF=$(COMPACT_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(COMPACT_SIGNOFF_DIR)/parasitics/%s.spef} \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

compact-own-power_grid:
	$(OPENROAD) -python signoff/checks/power_grid_current.py --def $(COMPACT_LAYOUT)/$(DESIGN_NAME).def \
	  --ir $(COMPACT_SIGNOFF_DIR)/ir --config $(COMPACT_CONFIG) --out $(COMPACT_DIR)/power_grid

compact-own-tm2_spacing:
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(COMPACT_LAYOUT)/$(DESIGN_NAME).gds

# The derivative's RTL is the patched copy's
compact-own-four_state: $(ECO1_DIR)/source.done
	FOUR_STATE_DIR=$(abspath $(COMPACT_DIR)/four_state) $(ECO1_SRC)/tools/four_state.sh

compact-own-scan_shift:
	SCAN_SHIFT_DIR=$(COMPACT_DIR)/scan_shift tools/scan_shift.sh $(COMPACT_LAYOUT)/$(DESIGN_NAME).v

# The tree's depth follows from its release budget, so it is reported and not bounded. An empty CHECK_SPEF
# times the tree without wires, for a fault's edited layout.
compact-own-reset_tree:
	CHECK_DEF=$(COMPACT_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(COMPACT_SIGNOFF_DIR)/parasitics/%s.spef} \
	  CHECK_RESET_MAX_FANOUT=8 CHECK_RESET_MAX_ARRIVAL=3.0 CHECK_RESET_MAX_DEPTH= \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/reset_tree.tcl

# CI's flow checks and equivalence on the derivative's flow through global placement
compact-ci-flow:
	@$(MAKE) --no-print-directory VARIANT=compact ci-flow

compact-equivalence:
	@$(MAKE) --no-print-directory VARIANT=compact equivalence EQUIVALENCE_DIR=$(CI_DIR)/equivalence_compact
