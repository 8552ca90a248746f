# Revision 2 testbench: the design file's runs with the macro pin rules, the fault runs and the four-state run

REV2_DESIGN = design_rev2.json
REV2_BENCH_DIR = build/rev2_bench
REV2_FAULTS_DIR = build/rev2_faults
REV2_CASES = $(ECO1_SRC)/tests/cases
REV2_PERIOD_NS = $(shell jq -r '.clocks[0].period_ns' $(REV2_DESIGN))

REV2_RTL_FILES = $(shell jq -r '.files[]' $(REV2_DESIGN))
REV2_BENCH_FILES = $(shell jq -r '.bench.files[]' $(REV2_DESIGN))
REV2_BENCH_INC = $(addprefix -I,$(shell jq -r '.bench.inc[]' $(REV2_DESIGN)))
REV2_BENCH_TOP = $(shell jq -r '.bench.top' $(REV2_DESIGN))
REV2_MACRO_MODELS = $(addprefix $(SRAM_MODELS)/,$(addsuffix .v,$(shell jq -r '.macros[]' $(REV2_DESIGN))))
REV2_CORE_MODEL = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
REV2_PIN_RULES = tests/rev2/macro_pins_pkg.sv tests/rev2/macro_pin_rules.sv tests/rev2/macro_pin_watch.sv \
                 tests/rev2/macro_pin_binds.sv
REV2_CELLS = tests/rev2/clock_gate_cell.sv

# Two-state simulation as the sign-off runs the bench: random start values, -O1 and split functions, which keep the
# compile of the large bench under two minutes
REV2_VERILATE = verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
                --output-groups $(THREADS) --output-split-cfuncs 1000
REV2_COMPILE = make -s -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1

.PHONY: rev2-bench rev2-faults rev2-four-state rev2-verification

# Build a bench: folder, top and files
define rev2_build
	@rm -rf $(1)/obj
	@mkdir -p $(1)
	@echo "rev2: building $(2) in $(1)"
	@$(REV2_VERILATE) --Mdir $(1)/obj --prefix Vbench -o bench --top-module $(2) $(3) > $(1)/build.log 2>&1 \
	  || { grep -E "^%Error" $(1)/build.log | head -20; echo "rev2: $(2) FAIL (build)"; exit 1; }
	@cd $(1)/obj && $(REV2_COMPILE) >> ../build.log 2>&1 || { tail -20 ../build.log; echo "rev2: $(2) FAIL (compile)"; exit 1; }
endef

# Run each line of arguments that a command lists, at most THREADS at a time. A run passes on exit 0 with BENCH PASS
# as the last line of its own.
define rev2_runs
	@rm -f $(1)/run.*.log $(1)/verdicts
	@start=$$(date +%s); \
	$(2) | xargs -P $(THREADS) -d '\n' -I ARGS sh -c '\
	  name=$$(echo "ARGS" | cut -d" " -f1 | tr -d "+" | tr "=" "_"); \
	  log=$(1)/run.$$name.log; \
	  echo "rev2: $$name started"; \
	  begin=$$(date +%s); \
	  $(1)/obj/bench +verilator+seed+1 ARGS $(3) > $$log 2>&1; status=$$?; \
	  last=$$(grep -vE "^- |^macro pins:" $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|%Fatal" $$log; then \
	    echo "rev2: $$name PASS in $$(( $$(date +%s) - begin )) s"; echo "PASS $$name" >> $(1)/verdicts; \
	  else \
	    grep -E "BENCH FAIL|MISS|%Error" $$log | head -8; \
	    echo "rev2: $$name FAIL in $$(( $$(date +%s) - begin )) s, log $$log"; echo "FAIL $$name" >> $(1)/verdicts; \
	  fi'; \
	passed=$$(grep -c ^PASS $(1)/verdicts); failed=$$(grep -c ^FAIL $(1)/verdicts); \
	grep -h "^macro pins:" $(1)/run.*.log | sed 's/^/rev2: /'; \
	echo "rev2: $(4): $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# The design file's runs, with the macro pin rules bound into every macro
$(REV2_BENCH_DIR)/obj/bench: $(REV2_DESIGN) $(REV2_RTL_FILES) $(REV2_BENCH_FILES) $(wildcard tb/rev2/*.svh) $(REV2_PIN_RULES) $(REV2_CELLS)
	$(call rev2_build,$(REV2_BENCH_DIR),$(REV2_BENCH_TOP),$(REV2_BENCH_INC) $(REV2_CELLS) $(REV2_CORE_MODEL) \
	  $(REV2_MACRO_MODELS) $(REV2_RTL_FILES) $(REV2_PIN_RULES) $(REV2_BENCH_FILES))

# Runs beyond the sign-off command's twelve
REV2_OWN_RUNS = '+test=single_macros +cases=$(REV2_CASES)' '+test=start_meets_packet +cases=$(REV2_CASES)'

rev2-bench: $(ECO1_DIR)/source.done $(REV2_BENCH_DIR)/obj/bench
	$(call rev2_runs,$(REV2_BENCH_DIR),{ jq -r '.bench.plusargs[]' $(REV2_DESIGN); printf '%s\n' $(REV2_OWN_RUNS); },\
	  +period_ns=$(REV2_PERIOD_NS),bench)

# Faults in a copy of the kit's SRAM model, made here from the installed kit, one run a macro shape with a seed of
# its own for the fault places
REV2_FAULT_RUNS = '+group=line +seed=11' '+group=symbol +seed=12' '+group=survivor +seed=13' '+group=branch +seed=14' \
                  '+group=codeword +seed=15' '+group=whole'
REV2_FAULT_FILES = tests/rev2/sram_faults_pkg.sv tests/rev2/faulty_sram_model.py tests/rev2/memory_faults_tb.sv

$(REV2_FAULTS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v: $(REV2_CORE_MODEL) tests/rev2/faulty_sram_model.py
	@mkdir -p $(@D)
	@python3 tests/rev2/faulty_sram_model.py $< $@

$(REV2_FAULTS_DIR)/obj/bench: $(REV2_DESIGN) $(REV2_RTL_FILES) $(REV2_FAULT_FILES) $(REV2_PIN_RULES) $(REV2_CELLS) \
                              $(REV2_FAULTS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	$(call rev2_build,$(REV2_FAULTS_DIR),memory_faults_tb,$(REV2_CELLS) tests/rev2/macro_pins_pkg.sv \
	  tests/rev2/sram_faults_pkg.sv $(REV2_FAULTS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(REV2_MACRO_MODELS) \
	  $(REV2_RTL_FILES) $(filter-out tests/rev2/macro_pins_pkg.sv,$(REV2_PIN_RULES)) tests/rev2/memory_faults_tb.sv)

rev2-faults: $(REV2_FAULTS_DIR)/obj/bench
	$(call rev2_runs,$(REV2_FAULTS_DIR),printf '%s\n' $(REV2_FAULT_RUNS),,faults)

# Four-state runs from an unknown start, each with a whole memory test
rev2-four-state: $(ECO1_DIR)/source.done
	FOUR_STATE_DIR=build/rev2_four_state FOUR_STATE_CASES=$(REV2_CASES) tools/four_state_rev2.sh

rev2-verification:
	@status=0; \
	for step in rev2-bench rev2-faults rev2-four-state; do \
	  echo "rev2: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "rev2: $$step FAIL"; status=1; }; \
	done; exit $$status
