# Whole sign-off: every stage to GDS, the sign-off command, then the project's own checks

SIGNOFF_FLAGS ?=
OWN_CHECKS = utilization clock_tree power_grid tm2_spacing four_state scan_shift

.PHONY: signoff signoff-plan extra-drc own-checks main-own-checks $(addprefix own-,$(OWN_CHECKS))

# Release 1.0's layout, then ECO 1 on it, ECO 2 on that, ECO 3 on that and ECO 4 on that, and the compact
# derivative with its ECO 3 and ECO 4, each signed off with its own configuration and own checks, with the
# shift power on every ECO 3 and ECO 4 layout and the kit's extra DRC rules on both ECO 4 layouts. Every
# large job runs under one memory budget: a job starts only when its listed peak, with the margin, fits
# beside the jobs that run. Each job's log is in build/jobs/, and build/jobs/summary.tsv gives its exit
# code and measured peak.
SIGNOFF_JOBS ?= flow/signoff_jobs.toml
SIGNOFF_JOB_DIR ?= build/jobs
SIGNOFF_MARGIN ?= 1.05
signoff: check-tools
	python3 flow/run_jobs.py --jobs $(SIGNOFF_JOBS) --log-dir $(SIGNOFF_JOB_DIR) --margin $(SIGNOFF_MARGIN) \
	  $(if $(SIGNOFF_ONLY),--only '$(SIGNOFF_ONLY)') 'SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)'

# The jobs that make signoff would start, with their reservations
signoff-plan:
	@python3 flow/run_jobs.py --jobs $(SIGNOFF_JOBS) --log-dir $(SIGNOFF_JOB_DIR) --margin $(SIGNOFF_MARGIN) --dry-run \
	  $(if $(SIGNOFF_ONLY),--only '$(SIGNOFF_ONLY)') 'SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)'

# One layout's sign-off in two parts, the sign-off command and then the own checks, with the shift-mode hold
# and reset timing on its parasitics where a layout folder is given. Arguments: name, configuration,
# sign-off folder, layout folder, work folder, the layout's make target.
define signoff_parts
.PHONY: $(1)-signoff $(1)-signoff-command $(1)-signoff-checks
$(1)-signoff-command:
	@echo "$(1): running the sign-off command into $(3)"
	@$$(SIGNOFF) run $(2) $$(SIGNOFF_FLAGS) --out $(3)

$(1)-signoff-checks:
	@status=0; $$(MAKE) --no-print-directory $(1)-own-checks || status=1; \
	  $(if $(4),$$(MAKE) --no-print-directory shift-hold reset-timing LAYOUT_DIR=$(4) SIGNOFF_DIR=$(3) \
	    SHIFT_HOLD_DIR=$(5)/shift_hold RESET_TIMING_DIR=$(5)/reset_timing || status=1;) exit $$$$status

$(1)-signoff: check-tools $(6)
	@status=0; $$(MAKE) --no-print-directory $(1)-signoff-command || status=1; \
	  $$(MAKE) --no-print-directory $(1)-signoff-checks || status=1; exit $$$$status
endef
$(eval $(call signoff_parts,main,signoff/$(DESIGN_NAME).toml,$(SIGNOFF_DIR),,,final))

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

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
main-own-checks: own-checks
own-checks:
	@python3 flow/own_checks.py --set main --label "own-checks" --target own- --log build/own_ \
	  --make "$(MAKE)" $(OWN_CHECKS)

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
