# Revision 2's power: SRAM accesses in scan test, the memory test's power, the power basis and the decap figures

REV2_OWN_CHECKS += shift_access memory_test_power power_basis
REV2_MACRO_COUNT = 14
REV2_POWER_NETLIST = $(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).v

.PHONY: rev2-own-shift_access rev2-shift-access-bad rev2-own-memory_test_power rev2-memory-test-power-bad \
        rev2-decap-figures

# Revision 2's macros are never read in scan test, so their read registers start at random, as the flip-flops
# do. Left unknown, they would drive unknown data into the logic for the whole workload.
rev2-own-shift_power rev2-own-shift_access rev2-shift-access-bad: export SHIFT_SIM_FILES = tests/shift/read_register_start.sv \
  tests/shift/read_register_start_bind.sv
rev2-own-shift_power rev2-own-shift_access rev2-shift-access-bad: export SHIFT_SIM_TOPS = read_register_start_bind

# No macro enabled or accessed at any clock edge of the shift workload's simulation, run again on its own with
# the same netlist, patterns and seed
REV2_SHIFT_ACCESS_DIR = $(REV2_DIR)/shift_access
shift_access_run = SHIFT_NETLIST=$(1) SHIFT_SIM_DIR=$(2)/sim SHIFT_PATTERNS=$(SHIFT_PATTERNS) SHIFT_SEED=$(SHIFT_SEED) \
  SHIFT_LOAD_PATTERNS=$(SHIFT_LOAD_PATTERNS) tools/shift_sim.sh > $(2)/sim.log 2>&1 \
  || { tail -5 $(2)/sim.log; echo "shift access: FAIL, the shift simulation did not run"; exit 1; }
shift_access_command = python3 signoff/checks/shift_access.py --netlist $(1) --sim $(2)/sim --macros $(REV2_MACRO_COUNT) --out $(2)

rev2-own-shift_access:
	@rm -rf $(REV2_SHIFT_ACCESS_DIR)
	@mkdir -p $(REV2_SHIFT_ACCESS_DIR)
	@echo "shift access: the shift workload's simulation of $(REV2_POWER_NETLIST), log in $(REV2_SHIFT_ACCESS_DIR)/sim.log"
	@$(call shift_access_run,$(REV2_POWER_NETLIST),$(REV2_SHIFT_ACCESS_DIR))
	$(call shift_access_command,$(REV2_POWER_NETLIST),$(REV2_SHIFT_ACCESS_DIR))

# Bad input: the netlist with the survivor RAM's wrapper ungated, whose macro scan state must access
REV2_SHIFT_BAD_DIR = $(REV2_DIR)/shift_access_bad
rev2-shift-access-bad:
	@rm -rf $(REV2_SHIFT_BAD_DIR)
	@mkdir -p $(REV2_SHIFT_BAD_DIR)
	@python3 tests/faults/rev2_ungated_macro.py $(REV2_POWER_NETLIST) $(REV2_SHIFT_BAD_DIR)/$(DESIGN_NAME).v
	@$(call shift_access_run,$(REV2_SHIFT_BAD_DIR)/$(DESIGN_NAME).v,$(REV2_SHIFT_BAD_DIR))
	@echo "shift access bad: the ungated netlist's workload, log in $(REV2_SHIFT_BAD_DIR)/check.log"
	@if $(call shift_access_command,$(REV2_SHIFT_BAD_DIR)/$(DESIGN_NAME).v,$(REV2_SHIFT_BAD_DIR)) \
	  > $(REV2_SHIFT_BAD_DIR)/check.log 2>&1; then echo "shift access bad: FAIL, the check passed"; exit 1; fi
	@grep -h "^shift access: window\|^shift access: FAIL" $(REV2_SHIFT_BAD_DIR)/check.log
	@grep -q "u_survivor_ram.u_macro has port_access" $(REV2_SHIFT_BAD_DIR)/shift_access.rpt \
	  || { echo "shift access bad: FAIL, the check failed for another reason"; exit 1; }
	@echo "shift access bad: PASS, the ungated macro's accesses failed the check"

# The whole memory test on the layout's netlist with every macro's March steps counted and each step sampled,
# then each step's power from its counts and its sample, and the drop and current of the worst step
REV2_MEMORY_DIR = $(REV2_DIR)/memory_test_power
memory_test_power_command = python3 signoff/checks/memory_test_power.py --layout $(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def \
  --netlist $(REV2_POWER_NETLIST) --signoff $(REV2_SIGNOFF_DIR) --config $(REV2_CONFIG) --sim $(1) \
  --steps $(REV2_MEMORY_DIR)/steps --sdc $(SDC_FILE) --openroad $(OPENROAD) --threads $(THREADS) --out $(2)

rev2-own-memory_test_power:
	MEMORY_SIM_NETLIST=$(REV2_POWER_NETLIST) MEMORY_SIM_DIR=$(REV2_MEMORY_DIR)/sim tools/memory_test_sim.sh
	python3 tests/memory_power/step_activity.py --dump $(REV2_MEMORY_DIR)/sim/steps.vcd --log $(REV2_MEMORY_DIR)/sim/sim.log \
	  --netlist $(REV2_POWER_NETLIST) --out $(REV2_MEMORY_DIR)/steps
	$(call memory_test_power_command,$(REV2_MEMORY_DIR)/sim,$(REV2_MEMORY_DIR))

# Bad inputs, after the check's own run: a log without the survivor RAM, and one whose step has a write too
# few. Each must fail the check for its own reason before any timer run.
REV2_MEMORY_BAD_DIR = $(REV2_DIR)/memory_test_power_bad
rev2-memory-test-power-bad:
	@test -f $(REV2_MEMORY_DIR)/sim/sim.log || { echo "memory test power bad: run make rev2-own-memory_test_power first"; exit 1; }
	@rm -rf $(REV2_MEMORY_BAD_DIR)
	@mkdir -p $(REV2_MEMORY_BAD_DIR)/missing_macro $(REV2_MEMORY_BAD_DIR)/short_step
	@grep -v "u_survivor_ram" $(REV2_MEMORY_DIR)/sim/sim.log > $(REV2_MEMORY_BAD_DIR)/missing_macro/sim.log
	@sed -E '/u_line_ram4.*step 1 words/s/writes 2048/writes 2047/' $(REV2_MEMORY_DIR)/sim/sim.log \
	  > $(REV2_MEMORY_BAD_DIR)/short_step/sim.log
	@for case in missing_macro short_step; do \
	  echo "memory test power bad: $$case, log in $(REV2_MEMORY_BAD_DIR)/$$case.out"; \
	  if $(call memory_test_power_command,$(REV2_MEMORY_BAD_DIR)/$$case,$(REV2_MEMORY_BAD_DIR)/$$case) \
	    > $(REV2_MEMORY_BAD_DIR)/$$case.out 2>&1; then echo "memory test power bad: FAIL, the check passed with $$case"; exit 1; fi; \
	  grep -h "memory test power: FAIL" $(REV2_MEMORY_BAD_DIR)/$$case.out || { tail -5 $(REV2_MEMORY_BAD_DIR)/$$case.out; exit 1; }; \
	  if ls $(REV2_MEMORY_BAD_DIR)/$$case/timer > /dev/null 2>&1; then echo "memory test power bad: FAIL, the timer ran"; exit 1; fi; \
	done
	@grep -q "not counted \['u_viterbi.u_survivor_ram.u_macro'\]" $(REV2_MEMORY_BAD_DIR)/missing_macro.out \
	  || { echo "memory test power bad: FAIL, the missing macro failed for another reason"; exit 1; }
	@grep -q "2047 writes, March C- makes" $(REV2_MEMORY_BAD_DIR)/short_step.out \
	  || { echo "memory test power bad: FAIL, the short step failed for another reason"; exit 1; }
	@echo "memory test power bad: PASS, each bad input failed the check for its reason"

# The power basis on revision 2's layout, with its own bench's sustained run
$(eval $(call power_basis_check,rev2,$(REV2_CHECK_LAYOUT),$(REV2_SIGNOFF_DIR),$(REV2_CONFIG),$(REV2_DIR)))
rev2-own-power_basis: export ACCESS_BENCH = tb/rev2/wellfleet_fec_tb.sv
rev2-own-power_basis: export ACCESS_BENCH_INCLUDE = tb/rev2

# Decap figures of the final layout at the counted functional peak and the worst shift window of the power basis
REV2_POWER_BASIS_REPORT = $(REV2_DIR)/power_basis/power_basis.rpt
rev2-decap-figures: decap-capacitance
	@test -f $(REV2_POWER_BASIS_REPORT) || { echo "decap figures: FAIL, run make rev2-own-power_basis first"; exit 1; }
	@window=$$(sed -n 's/^Worst shift window (\(window_[0-9]*\))$$/\1/p' $(REV2_POWER_BASIS_REPORT)); \
	  test -n "$$window" || { echo "decap figures: FAIL, $(REV2_POWER_BASIS_REPORT) names no worst shift window"; exit 1; }; \
	  DECAP_FIGURES_DEF=$(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def DECAP_FIGURES_OUT=$(REV2_DIR)/decap_figures \
	  DECAP_FIGURES_FUNC=$(REV2_DIR)/power_basis/func/instances.tsv \
	  DECAP_FIGURES_SHIFT=$(REV2_DIR)/power_basis/$$window/instances.tsv DECAP_CAPACITANCE=$(DECAP_DIR)/capacitance.tsv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/rev2_decap_figures.tcl
