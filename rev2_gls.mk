# Timed gate-level simulation of revision 2

# Revision 2's routed netlist, with the SDF of its views in which each SRAM's read arcs from A_CLK are copied to
# A_BIST_CLK. The kit's Liberty times A_DOUT from A_CLK alone, and the simulator times a change of A_DOUT from the
# clock pin that rose last. On revision 2's layout that is A_BIST_CLK on 13 of the 14 macros at the slow corner,
# where without the copies their reads took the model's default delay of 1 ns.
REV2_GLS_DIR = build/rev2_gls
REV2_GLS_SDF_DIR = $(REV2_GLS_DIR)/sdf
REV2_GLS_VIEWS = $(call view_dir,rev2)
REV2_GLS = GLS_NETLIST=$(REV2_LAYOUT)/$(DESIGN_NAME).v GLS_SIGNOFF_DIR=$(REV2_SIGNOFF_DIR) GLS_SDF_DIR=$(REV2_GLS_SDF_DIR) \
           GLS_PLAIN_SDF_DIR=$(REV2_GLS_VIEWS) GLS_DIR=$(REV2_GLS_DIR)

# The memory test's timed runs are an own check of revision 2's sign-off
REV2_OWN_CHECKS += gls_memory

.PHONY: rev2-own-gls rev2-own-gls_memory rev2-gls-sdf gls-memory gls-memory-fault \
        $(addprefix gls-memory-,$(GLS_SETUP_CORNERS)) $(addprefix gls-memory-stuck-,$(GLS_SETUP_CORNERS)) \
        $(addprefix gls-memory-late-,$(GLS_SETUP_CORNERS))

$(REV2_GLS_SDF_DIR)/$(DESIGN_NAME)_%.sdf: $(REV2_GLS_VIEWS)/$(DESIGN_NAME)_%.sdf tests/gls/bist_clock_arcs.py
	@mkdir -p $(@D)
	@python3 tests/gls/bist_clock_arcs.py $< $@

rev2-gls-sdf:
	@$(MAKE) --no-print-directory sdf-rev2
	@$(MAKE) --no-print-directory $(foreach corner,$(GLS_CORNERS),$(REV2_GLS_SDF_DIR)/$(DESIGN_NAME)_$(corner).sdf)

# Release 1.x's timed cases, faults and runs without checks on revision 2
rev2-own-gls: rev2-gls-sdf
	$(MAKE) --no-print-directory gls gls-fault gls-nochecks $(REV2_GLS)

# The memory test of the 256x64 at the slow and fast corners, and the runs that must fail
rev2-own-gls_memory: rev2-gls-sdf
	$(MAKE) --no-print-directory gls-memory gls-memory-fault $(REV2_GLS)

gls-memory: $(addprefix gls-memory-,$(GLS_SETUP_CORNERS))
	@echo "gls memory: PASS, $(GLS_SETUP_CORNERS) on $(GLS_NETLIST)"

gls-memory-fault: $(addprefix gls-memory-stuck-,$(GLS_SETUP_CORNERS)) $(addprefix gls-memory-late-,$(GLS_SETUP_CORNERS))

# A failing test of macro 11 ends with DONE, FAIL and the macro's number
GLS_MEMORY_FAIL_STATUS = 0x00b6

# Bit 37 of word 90 stuck at 1 in a copy of the kit's SRAM core, made for the memory fault bench
GLS_STUCK_ADDRESS = 90
GLS_STUCK_BIT = 37
GLS_STUCK_FILES = tests/rev2/macro_pins_pkg.sv tests/rev2/sram_faults_pkg.sv tests/gls/memory_fault.sv

# The 256x64's read arcs raised so that the latest bit's data change lands in the middle of its capture
# flip-flop's check window. The timer takes the corner's SDF without the copies and times each bit from A_CLK.
# The simulator times a change of A_DOUT from the clock pin that rose last. Where that is A_BIST_CLK, the launch
# moves to its arrival and only the copies are raised, so the run fails only if they are applied. With the
# model's default of 1 ns the same data would arrive some 5 ns before the edge. Where A_CLK rises last, both
# arcs are raised.
GLS_LATE_INSTANCE = u_viterbi.u_survivor_ram.u_macro
GLS_LATE_CAPTURE = u_viterbi.test_word

define gls_memory_runs
gls-memory-$(1): $(GLS_DIR)/timing_$(1).args $(GLS_DIR)/bounds_$(1).args $(GLS_SDF_$(1))
	@GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_$(1)) GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/memory_$(1) tools/gls.sh memory $(1)

gls-memory-stuck-$(1): $(GLS_DIR)/timing_$(1).args $(GLS_DIR)/bounds_$(1).args $(GLS_SDF_$(1)) \
    $(REV2_FAULTS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(GLS_STUCK_FILES)
	@mkdir -p $(GLS_DIR)/stuck
	@echo "gls memory fault: bit $(GLS_STUCK_BIT) of word $(GLS_STUCK_ADDRESS) of macro 11 stuck at 1, $(1) corner, log in $(GLS_DIR)/stuck/$(1).log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_$(1)) GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/stuck/memory_$(1) \
	  GLS_SRAM_CORE=$(REV2_FAULTS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v GLS_EXTRA_FILES="$(GLS_STUCK_FILES)" \
	  GLS_EXTRA_ARGS="--top gls_memory_fault +fault_address=$(GLS_STUCK_ADDRESS) +fault_bit=$(GLS_STUCK_BIT)" \
	  tools/gls.sh memory $(1) > $(GLS_DIR)/stuck/$(1).log 2>&1; then \
	  echo "gls memory fault: FAIL, the run passed with a stuck bit"; exit 1; fi
	@python3 tests/gls/memory_verdict.py $(GLS_DIR)/stuck/$(1).log --status $(GLS_MEMORY_FAIL_STATUS) --address $(GLS_STUCK_ADDRESS)
	@echo "gls memory fault: the run failed on the stuck bit, as it must"

$(GLS_DIR)/late/paths_$(1).txt: $(GLS_PLAIN_SDF_DIR)/$(DESIGN_NAME)_$(1).sdf tests/gls/bist_read_timing.tcl
	@mkdir -p $$(@D)
	@python3 tests/gls/setup_fault.py field $(GLS_PLAIN_SDF_DIR)/$(DESIGN_NAME)_$(1).sdf $(GLS_DELAYS_$(1)) $(GLS_DIR)/late/timer_$(1).sdf
	@GLS_CORNER=$(1) GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/late/timer_$(1).sdf GLS_BIST_MACRO=$(GLS_LATE_INSTANCE) \
	  GLS_BIST_CAPTURE=$(GLS_LATE_CAPTURE) GLS_BIST_PATHS=$$@.new $$(LAYOUT_RUN) tests/gls/bist_read_timing.tcl \
	  > $(GLS_DIR)/late/timing_$(1).log 2>&1 || { tail -20 $(GLS_DIR)/late/timing_$(1).log; exit 1; }
	@grep -h "^gls bist timing" $(GLS_DIR)/late/timing_$(1).log
	@rm -f $(GLS_DIR)/late/timer_$(1).sdf
	@mv $$@.new $$@

gls-memory-late-$(1): $(GLS_DIR)/timing_$(1).args $(GLS_DIR)/bounds_$(1).args $(GLS_DIR)/late/paths_$(1).txt \
    tests/gls/bist_clock_arcs.py
	@python3 tests/gls/bist_clock_arcs.py $(GLS_PLAIN_SDF_DIR)/$(DESIGN_NAME)_$(1).sdf $(GLS_DIR)/late/$(1).sdf \
	  --raise-instance $(GLS_LATE_INSTANCE) --raise-by $$$$(awk '$$$$1 == "raise" { print $$$$2 }' $(GLS_DIR)/late/paths_$(1).txt) \
	  --raise-arcs $$$$(awk '$$$$1 == "later" { print $$$$2 == "A_BIST_CLK" ? "test" : "both" }' $(GLS_DIR)/late/paths_$(1).txt)
	@echo "gls memory fault: late reads of macro 11, $(1) corner, log in $(GLS_DIR)/late/$(1).log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/late/$(1).sdf GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/late/memory_$(1) \
	  tools/gls.sh memory $(1) > $(GLS_DIR)/late/$(1).log 2>&1; then \
	  echo "gls memory fault: FAIL, the run passed with the read arcs raised"; exit 1; fi
	@python3 tests/gls/memory_verdict.py $(GLS_DIR)/late/$(1).log --violations-on $(GLS_LATE_CAPTURE)
	@echo "gls memory fault: the run failed on the late reads, as it must"
endef
$(foreach corner,$(GLS_SETUP_CORNERS),$(eval $(call gls_memory_runs,$(corner))))

# ECO 1's copy of the project includes this file too
ECO1_TREE += rev2_gls.mk
