# Whole sign-off: every stage to GDS, the sign-off command, then the project's own checks

SIGNOFF_FLAGS ?=
OWN_CHECKS = utilization clock_tree power_grid tm2_spacing four_state scan_shift

.PHONY: signoff extra-drc own-checks $(addprefix own-,$(OWN_CHECKS))

# Release 1.0's layout, then ECO 1 on it, ECO 2 on that and ECO 3 on that, and the compact derivative with
# its ECO 3, each with its own configuration and own checks. Three sign-offs run at a time, in lanes:
# release 1.0's and then ECO 1's; the derivative's and then its ECO 3's; ECO 2's and then ECO 3's. The
# second and third lanes' output follows the first's.
signoff: check-tools final eco1 eco2 eco3 compact compact-eco3
	@echo "signoff: the derivative's lane runs into build/signoff_second_lane.log, ECO 2's into build/signoff_third_lane.log"
	@{ status=0; $(MAKE) --no-print-directory compact-signoff || status=1; \
	   $(MAKE) --no-print-directory compact-eco3-signoff || status=1; exit $$status; } > build/signoff_second_lane.log 2>&1 & second=$$!; \
	  { status=0; $(MAKE) --no-print-directory eco2-signoff || status=1; \
	   $(MAKE) --no-print-directory eco3-signoff || status=1; exit $$status; } > build/signoff_third_lane.log 2>&1 & third=$$!; \
	  echo "signoff: running the sign-off command into $(SIGNOFF_DIR)"; \
	  $(SIGNOFF) run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory eco1-signoff || status=1; \
	  wait $$second || status=1; \
	  wait $$third || status=1; \
	  cat build/signoff_second_lane.log build/signoff_third_lane.log; exit $$status

# The kit's extra DRC rules, on a copy of a layout so that the flow can go on meanwhile. They take
# over half an hour on one core. EXTRA_DRC_STAGE names the layout's stage: final, eco1_final or eco2_final.
EXTRA_DRC_DIR ?= build/extra_drc
EXTRA_DRC_STAGE ?= final
EXTRA_DRC_CONFIG ?= signoff/extra_rules.toml
extra-drc: $(FLOW_DIR)/$(EXTRA_DRC_STAGE)/$(DESIGN_NAME).gds
	@rm -rf $(EXTRA_DRC_DIR)/layout
	@mkdir -p $(EXTRA_DRC_DIR)/layout
	@cp $(FLOW_DIR)/$(EXTRA_DRC_STAGE)/$(DESIGN_NAME).def $(FLOW_DIR)/$(EXTRA_DRC_STAGE)/$(DESIGN_NAME).gds $(EXTRA_DRC_DIR)/layout/
	@echo "extra-drc: the kit's extra rules on $(EXTRA_DRC_DIR)/layout/$(DESIGN_NAME).gds"
	@$(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc -D layout=$(EXTRA_DRC_DIR)/layout --out $(EXTRA_DRC_DIR)/run

# An own check that fails is open, not failed, while signoff/pending lists it under its name
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory own-$$check > build/own_$$check.log 2>&1; then \
	    echo "own-checks: $$check PASS"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    tail -3 build/own_$$check.log; echo "own-checks: $$check OPEN (listed in signoff/pending)"; \
	  else \
	    tail -10 build/own_$$check.log; echo "own-checks: $$check FAIL"; status=1; \
	  fi; \
	done; exit $$status

own-utilization:
	python3 signoff/checks/utilization.py --netlist $(FLOW_DIR)/synth/$(DESIGN_NAME).v --def $(FLOW_DIR)/floorplan/$(DESIGN_NAME).def

own-clock_tree:
	CHECK_SPEF=$${CHECK_SPEF:-$(SIGNOFF_DIR)/parasitics/%s.spef} $(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

own-power_grid:
	$(OPENROAD) -python signoff/checks/power_grid_current.py --ir $(SIGNOFF_DIR)/ir

own-tm2_spacing:
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(FLOW_DIR)/final/$(DESIGN_NAME).gds

own-four_state:
	tools/four_state.sh

own-scan_shift:
	tools/scan_shift.sh $(FLOW_DIR)/final/$(DESIGN_NAME).v
