# Timed gate-level simulation

# Layout under test: its routed netlist, an SDF file per corner, and the sign-off run's parasitics, from which
# the clocks' arrivals at the registers are timed. The defaults are ECO 3's main block with the SDF files of its
# hand-off views.
GLS_NETLIST ?= $(FLOW_DIR)/eco3_final/$(DESIGN_NAME).v
GLS_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco3
GLS_SDF_DIR ?= $(VIEWS_DIR)/$(DESIGN_NAME)-eco3
GLS_SDF_slow ?= $(GLS_SDF_DIR)/$(DESIGN_NAME)_slow.sdf
GLS_SDF_typ ?= $(GLS_SDF_DIR)/$(DESIGN_NAME)_typ.sdf
GLS_SDF_fast ?= $(GLS_SDF_DIR)/$(DESIGN_NAME)_fast.sdf
GLS_SPEF_slow ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_slow).spef
GLS_SPEF_typ ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_typ).spef
GLS_SPEF_fast ?= $(GLS_SIGNOFF_DIR)/parasitics/$(VIEW_CORNER_fast).spef
GLS_DIR ?= build/gls/eco3

# The function is ECO 1's, so the case comes from the patched model
GLS_MODEL ?= $(ECO1_SRC)/model

# The reset-to-output bounds come from the interface specification
GLS_INTERFACE ?= doc/interface.rst

GLS_CORNERS = slow typ fast
GLS_SETUP_CORNERS = slow fast
GLS_TESTS = traffic scan
GLS_RUNS = $(foreach corner,$(GLS_CORNERS),$(foreach test,$(GLS_TESTS),gls-$(test)-$(corner)))
GLS_SETTINGS = GLS_NETLIST GLS_SDF_slow GLS_SDF_typ GLS_SDF_fast GLS_SPEF_slow GLS_SPEF_typ GLS_SPEF_fast GLS_MODEL

# The fault delays the clock of one bit of the descrambler's sequence register by 1 ns at the fast corner, which
# is more than the clock-to-output and XOR delays of the other bits that feed it. The bit then takes their new
# state at the same edge, a hold failure, and every descrambled byte after it is wrong.
GLS_FAULT_INSTANCE ?= u_descrambler.prbs[1]$$_DFFE_PP1P_
GLS_FAULT_PIN ?= CLK
GLS_FAULT_DELAY ?= 1.0

.PHONY: gls gls-fault gls-hold-fault gls-nochecks gls-reset-delays $(GLS_RUNS) \
        $(addprefix gls-setup-fault-,$(GLS_SETUP_CORNERS))

gls: $(GLS_RUNS)
	@echo "gls: PASS, $(GLS_RUNS) on $(GLS_NETLIST)"

# Redo the timing and the case when the layout, its files or the model change
$(GLS_DIR)/inputs.sha: FORCE
	@for file in $(GLS_NETLIST) $(GLS_SPEF_slow) $(GLS_SPEF_typ) $(GLS_SPEF_fast); do \
	  test -f $$file || { echo "gls: $$file is missing"; exit 1; }; done
	$(call refresh_stamp,$(GLS_NETLIST) $(GLS_SPEF_slow) $(GLS_SPEF_typ) $(GLS_SPEF_fast) tests/gls/port_timing.tcl \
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

# Reset-to-output bounds of one corner, as the interface specification gives them
$(GLS_DIR)/bounds_%.args: $(GLS_INTERFACE) tests/gls/reset_bounds.py
	@mkdir -p $(@D)
	@python3 tests/gls/reset_bounds.py $(GLS_INTERFACE) $* $@

# One test at one corner
define gls_run
gls-$(1)-$(2): $(GLS_DIR)/timing_$(2).args $(GLS_DIR)/bounds_$(2).args $(GLS_SDF_$(2)) $(if $(filter traffic,$(1)),$(GLS_DIR)/case/gls.cfg)
	@GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_$(2)) GLS_TIMING=$(GLS_DIR)/timing_$(2).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(2).args GLS_OUT=$(GLS_DIR)/$(1)_$(2) GLS_CASES=$(GLS_DIR)/case tools/gls.sh $(1) $(2)
endef
$(foreach corner,$(GLS_CORNERS),$(foreach test,$(GLS_TESTS),$(eval $(call gls_run,$(test),$(corner)))))

# Reset delays at every corner of the views, for the interface document
gls-reset-delays: $(addprefix $(GLS_DIR)/timing_,slow.args typ.args fast.args)
	@cat $(addprefix $(GLS_DIR)/reset_,slow.txt typ.txt fast.txt)

# Every fault must fail its run
gls-fault: gls-hold-fault $(addprefix gls-setup-fault-,$(GLS_SETUP_CORNERS)) gls-reset-fault

# A copy of the fast SDF with one hold-critical delay raised must fail the traffic run, by a timing violation on
# that register or by wrong packet bytes. The run stops behind its 200th reported violation or 20th bench error.
# The limit counts the exempt violations of the first period too (31 at the fast corner on revision 2's
# layout), so it must stay well above them, or the run stops before the canary's edge.
GLS_FAULT_STOP_AFTER = 200
gls-hold-fault: $(GLS_DIR)/timing_fast.args $(GLS_DIR)/bounds_fast.args $(GLS_SDF_fast) $(GLS_DIR)/case/gls.cfg
	@mkdir -p $(GLS_DIR)/fault
	@python3 tests/gls/raise_delay.py $(GLS_SDF_fast) $(GLS_DIR)/fault/fast.sdf '$(GLS_FAULT_INSTANCE)' $(GLS_FAULT_PIN) \
	  $(GLS_FAULT_DELAY)
	@echo "gls fault: traffic at the fast corner, log in $(GLS_DIR)/fault/run.log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/fault/fast.sdf GLS_TIMING=$(GLS_DIR)/timing_fast.args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_fast.args GLS_OUT=$(GLS_DIR)/fault/traffic_fast GLS_CASES=$(GLS_DIR)/case GLS_STOP_AFTER=$(GLS_FAULT_STOP_AFTER) tools/gls.sh traffic fast \
	  > $(GLS_DIR)/fault/run.log 2>&1; then \
	  echo 'gls fault: FAIL, the run passed with $(GLS_FAULT_DELAY) ns more on $(GLS_FAULT_INSTANCE)/$(GLS_FAULT_PIN)'; exit 1; fi
	@grep -E "violation .* on $(subst $$,.,$(subst [,.,$(subst ],.,$(GLS_FAULT_INSTANCE))))|ERROR.*(packet|scrambl)" \
	  $(GLS_DIR)/fault/run.log | head -4 | grep . \
	  || { echo "gls fault: FAIL, the run failed for another reason"; tail -20 $(GLS_DIR)/fault/run.log; exit 1; }
	@echo 'gls fault: the run failed with $(GLS_FAULT_DELAY) ns more on the $(GLS_FAULT_PIN) wire of $(GLS_FAULT_INSTANCE), as it must'

# A copy of the slow or fast SDF in which the data of one direct register-to-register path changes inside its
# capture flip-flop's setup window must fail the traffic run on that flip-flop's setup check, and on nothing else.
# The candidates are the flip-flops whose D pin is on another flip-flop's Q net. The timer sums the corner's
# annotated arcs along each path and its capture clock, with no uncertainty and no derate, because the simulation
# applies neither. A probe run, with the candidates' D setup limits just under the clk period, reports each data
# change that a capture edge follows in the next cycle, and the path with the most such changes outside the reset
# windows is taken. Its wire into D is raised by the capture edge less the setup value less the data arrival, plus
# half the window. The kit's flip-flops have negative hold limits, so the window closes before the edge, at the
# edge plus the hold limit, and half the setup value before the edge lies past it.
GLS_DELAYS_slow = max
GLS_DELAYS_fast = min
GLS_PROBE_CLOCK = clk
GLS_PROBE_LIMIT = 11.4
GLS_PROBE_ROWS = 3000
GLS_SETUP_VIOLATIONS = 20
GLS_SETUP_MARGIN = 1000
GLS_SETUP_TOLERANCE = 5

$(GLS_DIR)/setup/candidates.txt: $(GLS_DIR)/inputs.sha tests/gls/setup_fault.py tests/gls/synchronizers.txt
	@mkdir -p $(@D)
	@python3 tests/gls/setup_fault.py candidates $(GLS_NETLIST) tests/gls/synchronizers.txt $@

define gls_setup_fault
$(GLS_DIR)/setup/paths_$(1).txt: $(GLS_DIR)/setup/candidates.txt $(GLS_SDF_$(1)) tests/gls/setup_timing.tcl
	@python3 tests/gls/setup_fault.py field $(GLS_SDF_$(1)) $(GLS_DELAYS_$(1)) $(GLS_DIR)/setup/timer_$(1).sdf
	@GLS_CORNER=$(1) GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/setup/timer_$(1).sdf \
	  GLS_CANDIDATES=$(GLS_DIR)/setup/candidates.txt GLS_PATHS=$$@.new \
	  $$(LAYOUT_RUN) tests/gls/setup_timing.tcl > $(GLS_DIR)/setup/timing_$(1).log 2>&1 \
	  || { tail -20 $(GLS_DIR)/setup/timing_$(1).log; exit 1; }
	@grep -h "^gls setup timing" $(GLS_DIR)/setup/timing_$(1).log
	@rm -f $(GLS_DIR)/setup/timer_$(1).sdf
	@mv $$@.new $$@

$(GLS_DIR)/setup/path_$(1).txt: $(GLS_DIR)/setup/paths_$(1).txt $(GLS_DIR)/timing_$(1).args $(GLS_DIR)/bounds_$(1).args \
    $(GLS_DIR)/case/gls.cfg
	@python3 tests/gls/setup_fault.py probe $(GLS_SDF_$(1)) $(GLS_DIR)/setup/paths_$(1).txt $(GLS_PROBE_CLOCK) \
	  $(GLS_PROBE_LIMIT) $(GLS_DIR)/setup/probe_$(1).sdf
	@echo "gls setup fault: probe run at the $(1) corner, log in $(GLS_DIR)/setup/probe_$(1).log"
	@GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/setup/probe_$(1).sdf GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/setup/probe_$(1) GLS_CASES=$(GLS_DIR)/case \
	  GLS_STOP_AFTER=$(GLS_PROBE_ROWS) tools/gls.sh traffic $(1) probe > $(GLS_DIR)/setup/probe_$(1).log 2>&1 \
	  || { tail -20 $(GLS_DIR)/setup/probe_$(1).log; exit 1; }
	@grep -E "stopped the run|took" $(GLS_DIR)/setup/probe_$(1).log
	@python3 tests/gls/setup_fault.py pick $(GLS_DIR)/setup/paths_$(1).txt $(GLS_DIR)/setup/probe_$(1)/checks.txt \
	  $(GLS_SETUP_VIOLATIONS) $(GLS_SETUP_MARGIN) $$@

gls-setup-fault-$(1): $(GLS_DIR)/setup/path_$(1).txt
	@python3 tests/gls/raise_delay.py $(GLS_SDF_$(1)) $(GLS_DIR)/setup/fault_$(1).sdf \
	  "$$$$(awk '$$$$1 == "capture" { print $$$$2 }' $$<)" D \
	  "$$$$(awk '$$$$1 == "rise" { rise = $$$$NF } $$$$1 == "fall" { fall = $$$$NF } END { print rise "," fall }' $$<)"
	@echo "gls setup fault: traffic at the $(1) corner, log in $(GLS_DIR)/setup/fault_$(1).log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/setup/fault_$(1).sdf GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/setup/fault_$(1) GLS_CASES=$(GLS_DIR)/case \
	  GLS_END_AT=$$$$(awk '$$$$1 == "end_at" { print $$$$2 }' $$<) tools/gls.sh traffic $(1) \
	  > $(GLS_DIR)/setup/fault_$(1).log 2>&1; then \
	  echo "gls setup fault: FAIL, the run passed with the raised wire"; exit 1; fi
	@grep -m3 -E "violation|end time" $(GLS_DIR)/setup/fault_$(1).log
	@python3 tests/gls/setup_fault.py judge $$< $(GLS_DIR)/setup/fault_$(1).log $(GLS_DIR)/setup/fault_$(1)/checks.txt \
	  $(GLS_SETUP_TOLERANCE)
endef
$(foreach corner,$(GLS_SETUP_CORNERS),$(eval $(call gls_setup_fault,$(corner))))

# Faults inside the reset windows. The wire into the D pin of u_cfg_reset_to_clk's second stage, the clk
# register that cfg_rst_n changes, is raised in one transition so that the data lands in the middle of the
# window of its setup check, as for the setup-window fault. Its D pin falls at the clk edge after cfg_rst_n
# asserts, and a raised fall must fail the traffic run with violations while cfg_rst_n is asserted. It rises at
# the first edges after a release, and a raised rise must fail the run with violations within four clk periods
# after the edge at which u_control_reset_sync releases the register, or after cfg_rst_n's release. Where rst_n
# clears the register, its falls are exempt.
GLS_RESET_FAULT_LAUNCH = u_cfg_reset_to_clk.first_stage$$_DFF_PP0_
GLS_RESET_FAULT_CAPTURE = u_cfg_reset_to_clk.q$$_DFF_PP0_
GLS_RESET_FAULT_STAGE = u_control_reset_sync.second_stage
GLS_RESET_FAULT_WITHIN = 45720
GLS_RESET_FAULT_assertion = fall --windows $(GLS_DIR)/reset_fault/assertion_$(1)/windows.txt --inside cfg_rst_n
GLS_RESET_FAULT_release = rise --releases $(GLS_DIR)/reset_fault/release_$(1)/releases.txt \
  --windows $(GLS_DIR)/reset_fault/release_$(1)/windows.txt --after $(GLS_RESET_FAULT_STAGE) --within $(GLS_RESET_FAULT_WITHIN)

.PHONY: gls-reset-fault $(foreach corner,$(GLS_SETUP_CORNERS),gls-reset-fault-assertion-$(corner) gls-reset-fault-release-$(corner))
gls-reset-fault: $(foreach corner,$(GLS_SETUP_CORNERS),gls-reset-fault-assertion-$(corner) gls-reset-fault-release-$(corner))

define gls_reset_path
$(GLS_DIR)/reset_fault/path_$(1).txt: $(GLS_DIR)/inputs.sha $(GLS_SDF_$(1)) tests/gls/setup_timing.tcl
	@mkdir -p $$(@D)
	@echo '$$(GLS_RESET_FAULT_LAUNCH) $$(GLS_RESET_FAULT_CAPTURE)' > $(GLS_DIR)/reset_fault/pair_$(1).txt
	@python3 tests/gls/setup_fault.py field $(GLS_SDF_$(1)) $(GLS_DELAYS_$(1)) $(GLS_DIR)/reset_fault/timer_$(1).sdf
	@GLS_CORNER=$(1) GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/reset_fault/timer_$(1).sdf \
	  GLS_CANDIDATES=$(GLS_DIR)/reset_fault/pair_$(1).txt GLS_PATHS=$$@.new \
	  $$(LAYOUT_RUN) tests/gls/setup_timing.tcl > $(GLS_DIR)/reset_fault/timing_$(1).log 2>&1 \
	  || { tail -20 $(GLS_DIR)/reset_fault/timing_$(1).log; exit 1; }
	@grep -h "^gls setup timing" $(GLS_DIR)/reset_fault/timing_$(1).log
	@rm -f $(GLS_DIR)/reset_fault/timer_$(1).sdf
	@mv $$@.new $$@
endef
$(foreach corner,$(GLS_SETUP_CORNERS),$(eval $(call gls_reset_path,$(corner))))

define gls_reset_fault
gls-reset-fault-$(2)-$(1): $(GLS_DIR)/reset_fault/path_$(1).txt $(GLS_DIR)/timing_$(1).args $(GLS_DIR)/bounds_$(1).args \
    $(GLS_DIR)/case/gls.cfg
	@python3 tests/gls/setup_fault.py place $$< $$(word 1,$$(call GLS_RESET_FAULT_$(2),$(1))) $(GLS_DIR)/reset_fault/$(2)_$(1).txt
	@python3 tests/gls/raise_delay.py $(GLS_SDF_$(1)) $(GLS_DIR)/reset_fault/$(2)_$(1).sdf '$$(GLS_RESET_FAULT_CAPTURE)' D \
	  "$$$$(awk '$$$$1 == "rise" { rise = $$$$NF } $$$$1 == "fall" { fall = $$$$NF } END { print rise "," fall }' $(GLS_DIR)/reset_fault/$(2)_$(1).txt)"
	@echo "gls reset fault: traffic at the $(1) corner with the $(2) raised, log in $(GLS_DIR)/reset_fault/$(2)_$(1).log"
	@if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_DIR)/reset_fault/$(2)_$(1).sdf GLS_TIMING=$(GLS_DIR)/timing_$(1).args \
	  GLS_BOUNDS=$(GLS_DIR)/bounds_$(1).args GLS_OUT=$(GLS_DIR)/reset_fault/$(2)_$(1) GLS_CASES=$(GLS_DIR)/case \
	  tools/gls.sh traffic $(1) > $(GLS_DIR)/reset_fault/$(2)_$(1).log 2>&1; then \
	  echo "gls reset fault: FAIL, the run passed with the raised wire"; exit 1; fi
	@grep -m3 -E "violation" $(GLS_DIR)/reset_fault/$(2)_$(1).log
	@python3 tests/gls/setup_fault.py judge $(GLS_DIR)/reset_fault/$(2)_$(1).txt $(GLS_DIR)/reset_fault/$(2)_$(1).log \
	  $(GLS_DIR)/reset_fault/$(2)_$(1)/checks.txt $(GLS_SETUP_TOLERANCE) $$(wordlist 2,99,$$(call GLS_RESET_FAULT_$(2),$(1)))
endef
$(foreach corner,$(GLS_SETUP_CORNERS),$(foreach kind,assertion release,$(eval $(call gls_reset_fault,$(corner),$(kind)))))

# Runs whose simulator applied no timing checks must fail: once with the checks turned off, once without the
# design's SDF
GLS_NOCHECKS_REASON_nochecks = applied no timing checks
GLS_NOCHECKS_REASON_nosdf = reports no annotation
gls-nochecks: $(GLS_DIR)/timing_slow.args $(GLS_DIR)/bounds_slow.args $(GLS_SDF_slow)
	@for mode in nochecks nosdf; do \
	  if GLS_NETLIST=$(GLS_NETLIST) GLS_SDF=$(GLS_SDF_slow) GLS_TIMING=$(GLS_DIR)/timing_slow.args \
	    GLS_BOUNDS=$(GLS_DIR)/bounds_slow.args GLS_OUT=$(GLS_DIR)/$$mode/scan_slow tools/gls.sh scan slow $$mode > $(GLS_DIR)/$$mode.log 2>&1; then \
	    echo "gls $$mode: FAIL, the run passed"; exit 1; fi; \
	  case $$mode in nochecks) reason="$(GLS_NOCHECKS_REASON_nochecks)";; *) reason="$(GLS_NOCHECKS_REASON_nosdf)";; esac; \
	  grep -F "$$reason" $(GLS_DIR)/$$mode.log \
	    || { echo "gls $$mode: FAIL, the run failed for another reason"; tail -20 $(GLS_DIR)/$$mode.log; exit 1; }; \
	  echo "gls $$mode: the run failed, as it must"; \
	done
