# Timed gate-level simulation

# Layout under test: its routed netlist, an SDF file per corner, and the sign-off run's parasitics, from which
# the clocks' arrivals at the registers are timed. The defaults are ECO 3's main block with the SDF files of its
# hand-off views.
GLS_NETLIST ?= $(FLOW_DIR)/eco3_final/$(DESIGN_NAME).v
GLS_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco3
GLS_SDF_DIR ?= $(VIEWS_DIR)/$(DESIGN_NAME)-eco3
GLS_SDF_slow ?= $(GLS_SDF_DIR)/$(DESIGN_NAME)_slow.sdf
GLS_SDF_fast ?= $(GLS_SDF_DIR)/$(DESIGN_NAME)_fast.sdf
GLS_SPEF_slow ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_slow).spef
GLS_SPEF_typ ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_typ).spef
GLS_SPEF_fast ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_fast).spef
GLS_DIR ?= build/gls/eco3

# The function is ECO 1's, so the case comes from the patched model
GLS_MODEL ?= $(ECO1_SRC)/model

GLS_CORNERS = slow fast
GLS_TESTS = traffic scan
GLS_RUNS = $(foreach corner,$(GLS_CORNERS),$(foreach test,$(GLS_TESTS),gls-$(test)-$(corner)))
GLS_SETTINGS = GLS_NETLIST GLS_SDF_slow GLS_SDF_fast GLS_SPEF_slow GLS_SPEF_typ GLS_SPEF_fast GLS_MODEL

# The fault delays the clock of one bit of the descrambler's sequence register by 1 ns at the fast corner, which
# is more than the clock-to-output and XOR delays of the other bits that feed it. The bit then takes their new
# state at the same edge, a hold failure, and every descrambled byte after it is wrong.
GLS_FAULT_INSTANCE ?= u_descrambler.prbs[1]$$_DFFE_PP1P_
GLS_FAULT_PIN ?= CLK
GLS_FAULT_DELAY ?= 1.0

.PHONY: gls gls-fault gls-nochecks gls-reset-delays $(GLS_RUNS)

gls: $(GLS_RUNS)
	@echo "gls: PASS, $(GLS_RUNS) on $(GLS_NETLIST)"

# Redo the timing and the case when the layout, its files or the model change
$(GLS_DIR)/inputs.sha: FORCE
	@for file in $(GLS_NETLIST) $(GLS_SPEF_slow) $(GLS_SPEF_fast); do \
	  test -f $$file || { echo "gls: $$file is missing"; exit 1; }; done
	$(call refresh_stamp,$(GLS_NETLIST) $(GLS_SPEF_slow) $(GLS_SPEF_fast) tests/gls/port_timing.tcl \
	  tests/gls/gls_case.py flow/signoff_session.tcl $(SDC_FILE),$(GLS_SETTINGS))

# Case of 64QAM rate 7/8 from the reference model
$(GLS_DIR)/case/gls.cfg: $(GLS_DIR)/inputs.sha $(ECO1_DIR)/source.done
	@python3 tests/gls/gls_case.py $(GLS_MODEL) $(@D)

# Clock arrivals at the registers and the reset delays of one corner
$(GLS_DIR)/timing_%.args: $(GLS_DIR)/inputs.sha
	@GLS_CORNER=$* GLS_NETLIST=$(GLS_NETLIST) GLS_SPEF=$(GLS_SPEF_$*) GLS_TIMING=$@ GLS_RESET_REPORT=$(GLS_DIR)/reset_$*.txt \
	  $(LAYOUT_RUN) tests/gls/port_timing.tcl > $(GLS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(GLS_DIR)/timing_$*.log; rm -f $@; exit 1; }
	@grep -h "^gls timing" $(GLS_DIR)/timing_$*.log

# One test at one corner
define gls_run
gls-$(1)-$(2): $(GLS_DIR)/timing_$(2).args $(GLS_SDF_$(2)) $(if $(filter traffic,$(1)),$(GLS_DIR)/case/gls.cfg)
	@GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_$(2)) GLS_TIMING=$(GLS_DIR)/timing_$(2).args \
	  GLS_OUT=$(GLS_DIR)/$(1)_$(2) GLS_CASES=$(GLS_DIR)/case tools/gls.sh $(1) $(2)
endef
$(foreach corner,$(GLS_CORNERS),$(foreach test,$(GLS_TESTS),$(eval $(call gls_run,$(test),$(corner)))))

# Reset delays at every corner of the views, for the interface document
gls-reset-delays: $(addprefix $(GLS_DIR)/timing_,slow.args typ.args fast.args)
	@cat $(addprefix $(GLS_DIR)/reset_,slow.txt typ.txt fast.txt)

# A copy of the fast SDF with one hold-critical delay raised must fail the traffic run, by a timing violation on
# that register or by wrong packet bytes. The run stops behind its 20th reported violation or bench error.
gls-fault: $(GLS_DIR)/timing_fast.args $(GLS_SDF_fast) $(GLS_DIR)/case/gls.cfg
	@mkdir -p $(GLS_DIR)/fault
	@python3 tests/gls/raise_delay.py $(GLS_SDF_fast) $(GLS_DIR)/fault/fast.sdf '$(GLS_FAULT_INSTANCE)' $(GLS_FAULT_PIN) \
	  $(GLS_FAULT_DELAY)
	@echo "gls fault: traffic at the fast corner, log in $(GLS_DIR)/fault/run.log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/fault/fast.sdf GLS_TIMING=$(GLS_DIR)/timing_fast.args \
	  GLS_OUT=$(GLS_DIR)/fault/traffic_fast GLS_CASES=$(GLS_DIR)/case GLS_STOP_AFTER=20 tools/gls.sh traffic fast \
	  > $(GLS_DIR)/fault/run.log 2>&1; then \
	  echo 'gls fault: FAIL, the run passed with $(GLS_FAULT_DELAY) ns more on $(GLS_FAULT_INSTANCE)/$(GLS_FAULT_PIN)'; exit 1; fi
	@grep -E "violation .* on $(subst $$,.,$(subst [,.,$(subst ],.,$(GLS_FAULT_INSTANCE))))|ERROR.*(packet|scrambl)" \
	  $(GLS_DIR)/fault/run.log | head -4 | grep . \
	  || { echo "gls fault: FAIL, the run failed for another reason"; tail -20 $(GLS_DIR)/fault/run.log; exit 1; }
	@echo 'gls fault: the run failed with $(GLS_FAULT_DELAY) ns more on the $(GLS_FAULT_PIN) wire of $(GLS_FAULT_INSTANCE), as it must'

# Runs whose simulator applied no timing checks must fail: once with the checks turned off, once without the
# design's SDF
GLS_NOCHECKS_REASON_nochecks = applied no timing checks
GLS_NOCHECKS_REASON_nosdf = reports no annotation
gls-nochecks: $(GLS_DIR)/timing_slow.args $(GLS_SDF_slow)
	@for mode in nochecks nosdf; do \
	  if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_slow) GLS_TIMING=$(GLS_DIR)/timing_slow.args \
	    GLS_OUT=$(GLS_DIR)/$$mode/scan_slow tools/gls.sh scan slow $$mode > $(GLS_DIR)/$$mode.log 2>&1; then \
	    echo "gls $$mode: FAIL, the run passed"; exit 1; fi; \
	  case $$mode in nochecks) reason="$(GLS_NOCHECKS_REASON_nochecks)";; *) reason="$(GLS_NOCHECKS_REASON_nosdf)";; esac; \
	  grep -F "$$reason" $(GLS_DIR)/$$mode.log \
	    || { echo "gls $$mode: FAIL, the run failed for another reason"; tail -20 $(GLS_DIR)/$$mode.log; exit 1; }; \
	  echo "gls $$mode: the run failed, as it must"; \
	done
