# SRAM power from counted accesses on a signed-off layout

# The rail case, on the solve's own commands: with the cells' abstracts as they are, the decap cells bridge
# the rail and it must carry more than its resistance gives; with their supply pins cut to the rails it must
# carry what the hand calculation gives
POWER_BASIS_CASE_DIR ?= build/power_basis_case
power_basis_case = BRIDGE_OUT=$(POWER_BASIS_CASE_DIR)/$(1) SC_LEF=$(2) BRIDGE_DEF=tests/cases/rail_bridge.def \
  BRIDGE_RESISTANCE_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef BRIDGE_LIBERTY=$(firstword $(VIEW_TYP_LIB_FILES)) \
  $(OPENROAD) -no_splash -no_init -exit -threads 1 tests/power/rail_bridge.tcl > $(POWER_BASIS_CASE_DIR)/$(1).log 2>&1

.PHONY: power-basis-case
power-basis-case:
	@rm -rf $(POWER_BASIS_CASE_DIR)
	@mkdir -p $(POWER_BASIS_CASE_DIR)
	@if $(call power_basis_case,bridged,$(SC_LEF)); then echo "power basis case: FAIL, the bridged rail passed"; exit 1; fi
	@grep -h "that its resistance gives" $(POWER_BASIS_CASE_DIR)/bridged.log \
	  || { tail -5 $(POWER_BASIS_CASE_DIR)/bridged.log; echo "power basis case: FAIL, the bridged rail failed for another reason"; exit 1; }
	@python3 flow/rail_pins.py $(SC_LEF) $(POWER_BASIS_CASE_DIR)/rail_pins.lef
	@$(call power_basis_case,rail_pins,$(POWER_BASIS_CASE_DIR)/rail_pins.lef) \
	  || { tail -5 $(POWER_BASIS_CASE_DIR)/rail_pins.log; echo "power basis case: FAIL"; exit 1; }
	@grep -h "^rail bridge:" $(POWER_BASIS_CASE_DIR)/rail_pins.log
	@echo "power basis case: PASS, the decap cells bridge the rail unless the supply pins are cut to the rails"

# The check's command: layout folder, sign-off folder, configuration, work folder, access log, output folder
power_basis_command = python3 signoff/checks/power_basis.py --layout $(1)/$(DESIGN_NAME).def --netlist $(1)/$(DESIGN_NAME).v \
  --signoff $(2) --config $(3) --access $(5) --shift-sim $(4)/shift/sim --shift-windows '$(4)/shift/workload/window_*.tsv' \
  --shift-report $(4)/shift_power/shift_power.rpt --grid-table $(4)/power_grid/em.tsv --sdc $(SDC_FILE) \
  --shift-sdc $(SHIFT_SDC_FILE) --openroad $(OPENROAD) --threads $(THREADS) --out $(6)

# The own check of a layout: the rail case, the sustained run's access count on its netlist, then the
# counted power, drop and current of the functional peak and the worst shift window. It reads the shift
# workload, the shift-power report and the grid-current table that the layout's shift_power and power_grid
# checks leave. Arguments: name, layout folder, sign-off folder, sign-off configuration, work folder.
define power_basis_check
.PHONY: $(1)-own-power_basis
$(1)-own-power_basis: $$(ECO1_DIR)/source.done
	$$(MAKE) --no-print-directory power-basis-case POWER_BASIS_CASE_DIR=$(5)/power_basis/case
	ACCESS_NETLIST=$(2)/$$(DESIGN_NAME).v ACCESS_SOURCE=$$(ECO1_SRC) ACCESS_REFERENCE=$(3)/activity/run.log \
	  ACCESS_DIR=$(5)/power_basis/access tools/macro_access.sh
	$$(call power_basis_command,$(2),$(3),$(4),$(5),$(5)/power_basis/access/sim.log,$(5)/power_basis)
endef

# The tape-out layouts
$(eval $(call power_basis_check,eco3,$(ECO3_LAYOUT),$(ECO3_SIGNOFF_DIR),$(ECO3_CONFIG),$(ECO3_DIR)))
$(eval $(call power_basis_check,compact-eco3,$(COMPACT_ECO3_LAYOUT),$(COMPACT_ECO3_SIGNOFF_DIR),$(COMPACT_ECO3_CONFIG),$(COMPACT_ECO3_DIR)))
$(eval $(call power_basis_check,eco4,$(ECO4_LAYOUT),$(ECO4_SIGNOFF_DIR),$(ECO4_CONFIG),$(ECO4_DIR)))
$(eval $(call power_basis_check,compact-eco4,$(COMPACT_ECO4_LAYOUT),$(COMPACT_ECO4_SIGNOFF_DIR),$(COMPACT_ECO4_CONFIG),$(COMPACT_ECO4_DIR)))

# Bad inputs on ECO 4's check, after its own run: an access log that lacks one macro, and one whose peak
# window is not the sign-off's. Each must fail the check for its own reason before any solve.
POWER_BASIS_BAD_DIR ?= build/power_basis_bad
POWER_BASIS_BAD_ACCESS = $(ECO4_DIR)/power_basis/access/sim.log
power_basis_bad = $(call power_basis_command,$(ECO4_LAYOUT),$(ECO4_SIGNOFF_DIR),$(ECO4_CONFIG),$(ECO4_DIR),\
  $(POWER_BASIS_BAD_DIR)/$(1).log,$(POWER_BASIS_BAD_DIR)/$(1)) > $(POWER_BASIS_BAD_DIR)/$(1).out 2>&1

.PHONY: power-basis-bad
power-basis-bad:
	@test -f $(POWER_BASIS_BAD_ACCESS) || { echo "power basis bad: $(POWER_BASIS_BAD_ACCESS) is missing: run make eco4-own-power_basis first"; exit 1; }
	@rm -rf $(POWER_BASIS_BAD_DIR)
	@mkdir -p $(POWER_BASIS_BAD_DIR)
	@grep -v "u_viterbi.u_survivor_ram" $(POWER_BASIS_BAD_ACCESS) > $(POWER_BASIS_BAD_DIR)/missing_macro.log
	@sed 's/^FIGURE peak_from_ns .*/FIGURE peak_from_ns 4000000.000/' $(POWER_BASIS_BAD_ACCESS) > $(POWER_BASIS_BAD_DIR)/other_window.log
	@for case in missing_macro other_window; do \
	  echo "power basis bad: $$case, log in $(POWER_BASIS_BAD_DIR)/$$case.out"; \
	  if $(call power_basis_bad,$$case); then echo "power basis bad: FAIL, the check passed with $$case"; exit 1; fi; \
	  grep -h "power basis: FAIL" $(POWER_BASIS_BAD_DIR)/$$case.out || { tail -5 $(POWER_BASIS_BAD_DIR)/$$case.out; exit 1; }; \
	done
	@grep -q "not counted" $(POWER_BASIS_BAD_DIR)/missing_macro.out \
	  || { echo "power basis bad: FAIL, the missing macro failed for another reason"; exit 1; }
	@grep -q "peak_from_ns is" $(POWER_BASIS_BAD_DIR)/other_window.out \
	  || { echo "power basis bad: FAIL, the other window failed for another reason"; exit 1; }
	@echo "power basis bad: PASS, each bad input failed the check for its reason"
