# Release 2.0: revision 2 of the main block

REV2_DIR = build/rev2
REV2_FLOW_DIR = $(REV2_DIR)/flow
REV2_LAYOUT = $(REV2_FLOW_DIR)/finish
REV2_CONFIG = signoff/$(DESIGN_NAME)_rev2.toml
REV2_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-rev2
REV2_STAGES = synth floorplan gplace stitch place cts route eco cures decap finish

.PHONY: rev2 rev2-ci-flow rev2-equivalence $(addprefix rev2-,$(REV2_STAGES))

# Revision 2's layout to GDS, with its picture
rev2:
	@$(MAKE) --no-print-directory VARIANT=rev2 rev2-layout

# One stage of revision 2's flow, with the stages before it
$(addprefix rev2-,synth floorplan gplace stitch place cts route eco):
	@$(MAKE) --no-print-directory VARIANT=rev2 $(patsubst rev2-%,%,$@)

rev2-cures rev2-decap rev2-finish:
	@$(MAKE) --no-print-directory VARIANT=rev2 $(REV2_FLOW_DIR)/$(patsubst rev2-%,%,$@)/$(DESIGN_NAME).odb

# CI's flow checks, the early sign-off and equivalence on revision 2's flow through global placement
rev2-ci-flow:
	@$(MAKE) --no-print-directory VARIANT=rev2 ci-flow
	@$(MAKE) --no-print-directory rev2-equivalence

rev2-equivalence:
	@$(MAKE) --no-print-directory VARIANT=rev2 equivalence EQUIVALENCE_DIR=$(CI_DIR)/equivalence_rev2

# Sign-off of revision 2's layout, and the project's own checks on its sign-off run
REV2_OWN_CHECKS = utilization clock_tree power_grid tm2_spacing four_state scan_shift reset_tree noise gls shift_power
REV2_SYNCHRONIZERS = u_clk_reset_sync u_control_reset_sync

.PHONY: rev2-signoff rev2-own-checks $(addprefix rev2-own-,$(REV2_OWN_CHECKS))

$(eval $(call signoff_parts,rev2,$(REV2_CONFIG),$(REV2_SIGNOFF_DIR),$(REV2_LAYOUT),$(REV2_DIR),rev2))

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
rev2-own-checks:
	@python3 flow/own_checks.py --set rev2 --label "rev2 own-checks" --target rev2-own- --log build/rev2_own_ \
	  --make "$(MAKE)" $(REV2_OWN_CHECKS)

# Utilization of the first synthesized netlist over the floorplan's core, and the outline's ratio
rev2-own-utilization:
	python3 signoff/checks/utilization.py --netlist $(REV2_FLOW_DIR)/synth/$(DESIGN_NAME).v \
	  --def $(REV2_FLOW_DIR)/floorplan/$(DESIGN_NAME).def

# The layout checks read a layout of revision 2, by default the last, with the sign-off run's parasitics,
# where %s stands for the sign-off's corner name. The noise check also takes %c for the flow's, so
# CHECK_SPEF=build/rev2/flow/finish/openroad/wellfleet_fec_%c.spef reads the extraction that the rounds read,
# and an empty CHECK_SPEF times the reset trees on pin loads alone.
REV2_CHECK_LAYOUT ?= $(REV2_LAYOUT)
REV2_CHECK_SPEF ?= $(REV2_SIGNOFF_DIR)/parasitics/%s.spef

rev2-own-clock_tree:
	CHECK_DEF=$(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(REV2_CHECK_SPEF)} \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

rev2-own-power_grid:
	$(OPENROAD) -python signoff/checks/power_grid_current.py --def $(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def \
	  --ir $(REV2_SIGNOFF_DIR)/ir --config $(REV2_CONFIG) --out $(REV2_DIR)/power_grid

rev2-own-tm2_spacing:
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).gds

rev2-own-four_state: $(ECO1_DIR)/source.done
	FOUR_STATE_DIR=$(REV2_DIR)/four_state FOUR_STATE_CASES=$(REV2_CASES) tools/four_state_rev2.sh

rev2-own-scan_shift:
	SCAN_SHIFT_DIR=$(REV2_DIR)/scan_shift tools/scan_shift.sh $(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).v

# Both reset trees of the clk domain: the data path's behind u_clk_reset_sync, and the control's behind
# u_control_reset_sync, which clears the registers, the memory test controller and its register stages
rev2-own-reset_tree:
	@status=0; \
	for synchronizer in $(REV2_SYNCHRONIZERS); do \
	  echo "reset_tree: the tree behind $$synchronizer"; \
	  CHECK_DEF=$(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(REV2_CHECK_SPEF)} CHECK_CORNERS="slow fast" \
	    CHECK_RESET_SYNCHRONIZER=$$synchronizer.second_stage CHECK_RESET_MAX_FANOUT=8 CHECK_RESET_MAX_ARRIVAL=3.0 \
	    CHECK_RESET_MAX_DEPTH= $(OPENROAD) -no_init -no_splash -exit signoff/checks/reset_tree.tcl || status=1; \
	done; exit $$status

rev2-own-noise:
	CHECK_DEF=$${CHECK_DEF-$(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).def} CHECK_SPEF=$${CHECK_SPEF-$(REV2_CHECK_SPEF)} \
	  $(LAYOUT_RUN) signoff/checks/noise.tcl

# The shift workload on the layout's netlist, then its power and drop on the sign-off run's parasitics, after
# the same script has reproduced the sign-off's functional power and drop
rev2-own-shift_power:
	$(MAKE) --no-print-directory shift-workload shift-power-calibration shift-power \
	  SHIFT_NETLIST=$(REV2_CHECK_LAYOUT)/$(DESIGN_NAME).v SHIFT_DIR=$(REV2_DIR)/shift SHIFT_LAYOUT=$(REV2_CHECK_LAYOUT) \
	  SHIFT_SIGNOFF_DIR=$(REV2_SIGNOFF_DIR) SHIFT_CONFIG=$(REV2_CONFIG) SHIFT_POWER_DIR=$(REV2_DIR)/shift_power

ifeq ($(VARIANT),rev2)

# Noise cures on the routed layout, one net a round on OpenROAD's extraction of the layout before it, until
# no net ahead of a set or reset pin is named or ECO3_ROUNDS have run. Each round is an extraction, a
# session of cures and one of routing, as in ECO 3. A round's layouts and parasitics are removed once the
# next round has routed, since 20 rounds would keep some 13 GB, and its lists stay.
$(FLOW_DIR)/cures/inputs.sha: $(call stage_db,eco) FORCE
	$(call refresh_stamp,$(call stage_db,eco) $(ECO3_ROUND_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC_FILE),$(ECO3_PATCH_SETTINGS))

$(FLOW_DIR)/cures/$(DESIGN_NAME).odb: $(FLOW_DIR)/cures/inputs.sha
	@echo "cures: cures by rounds, flow/eco3_cures.tcl and flow/eco3_route.tcl"
	@rm -rf $(FLOW_DIR)/cures_cures_* $(FLOW_DIR)/cures_route_* $(FLOW_DIR)/cures_spef_* $(FLOW_DIR)/cures/*.txt $(FLOW_DIR)/cures/*.log
	@input=eco; rounds=""; \
	for round in $$(seq 0 $(ECO3_ROUNDS)); do \
	  EXTRACT_DEF=$(FLOW_DIR)/$$input/$(DESIGN_NAME).def EXTRACT_DIR=$(FLOW_DIR)/cures_spef_$$round \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco3_extract.tcl > $(FLOW_DIR)/cures/extract_$$round.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cures/extract_$$round.log; exit 1; }; \
	  ECO3_PASS=cures ECO3_PASS_TAG= ECO3_ROUND=$$round FLOW_INPUT=$$input ECO3_SPEF_DIR=$(FLOW_DIR)/cures_spef_$$round \
	    $(LAYOUT_RUN) flow/eco3_cures.tcl > $(FLOW_DIR)/cures/cures_$$round.log 2>&1 || { tail -40 $(FLOW_DIR)/cures/cures_$$round.log; exit 1; }; \
	  grep -h "^eco3_cures:" $(FLOW_DIR)/cures/cures_$$round.log; \
	  rm -rf $(FLOW_DIR)/cures_spef_$$round; \
	  if ! grep -q . $(FLOW_DIR)/cures_cures_$$round/changed_nets.txt; then \
	    rm -f $(FLOW_DIR)/cures_cures_$$round/$(DESIGN_NAME).*; \
	    if test $$round -gt 0; then break; else continue; fi; \
	  fi; \
	  ECO3_PASS=cures ECO3_ROUND=$$round FLOW_INPUT=cures_cures_$$round $(LAYOUT_RUN) flow/eco3_route.tcl \
	    > $(FLOW_DIR)/cures/route_$$round.log 2>&1 || { tail -40 $(FLOW_DIR)/cures/route_$$round.log; exit 1; }; \
	  grep -h "^eco3_route:" $(FLOW_DIR)/cures/route_$$round.log; \
	  rm -f $(FLOW_DIR)/cures_cures_$$round/$(DESIGN_NAME).*; \
	  if test $$input != eco; then rm -f $(FLOW_DIR)/$$input/$(DESIGN_NAME).* $(FLOW_DIR)/$$input/$(DESIGN_NAME)_*.spef; fi; \
	  input=cures_route_$$round; rounds="$$rounds $$round"; \
	done; \
	for name in added removed removed_nets changed_nets cures; do \
	  for folder in $$(ls -dv $(FLOW_DIR)/cures_cures_*); do cat $$folder/$$name.txt; done | grep -v '^$$' > $(FLOW_DIR)/cures/$$name.txt; \
	done; \
	cat $(FLOW_DIR)/cures_route_*/corridors.txt /dev/null | sort -u > $(FLOW_DIR)/cures/corridors.txt; \
	for suffix in .odb .def _slow.spef _typ.spef _fast.spef; do \
	  cp $(FLOW_DIR)/$$input/$(DESIGN_NAME)$$suffix $(FLOW_DIR)/cures/; \
	done; \
	named=$$(sed -n 's/^round [0-9]*: \([0-9]*\) named.*/\1/p' $(FLOW_DIR)/cures/cures.txt | tail -1); \
	echo "cures: rounds routed:$${rounds:- none}, the layout of $$input, $$(wc -l < $(FLOW_DIR)/cures/added.txt) cells added, $$named named in the last round"

# Decap on every free site whose Metal1 keeps the spacing to the routing, then plain fill in the gaps
REV2_DECAP_SETTINGS = ECO4_DECAP_CELLS ECO4_METAL1_SPACING FILL_CELLS TOOL_VERSIONS
$(FLOW_DIR)/decap/inputs.sha: $(call stage_db,cures) decap-capacitance FORCE
	$(call refresh_stamp,$(call stage_db,cures) $(DECAP_DIR)/capacitance.tsv flow/rev2_decap.tcl flow/setup.tcl $(SDC_FILE),$(REV2_DECAP_SETTINGS))

$(FLOW_DIR)/decap/$(DESIGN_NAME).odb: $(FLOW_DIR)/decap/inputs.sha
	@echo "decap: running flow/rev2_decap.tcl"
	@FLOW_INPUT=cures DECAP_CAPACITANCE=$(DECAP_DIR)/capacitance.tsv $(LAYOUT_RUN) flow/rev2_decap.tcl \
	  > $(FLOW_DIR)/decap/log.txt 2>&1 || { tail -40 $(FLOW_DIR)/decap/log.txt; exit 1; }
	@grep -h "^decap:" $(FLOW_DIR)/decap/log.txt

# Final views: netlist, extraction and reports, with the reset tree's recovery and removal
REV2_FINISH_SETTINGS = $(FINAL_SETTINGS) ECO4_DECAP_CELLS VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES
$(FLOW_DIR)/finish/inputs.sha: $(call stage_db,decap) FORCE
	$(call refresh_stamp,$(call stage_db,decap) flow/rev2_finish.tcl flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl \
	  flow/path_tables.tcl $(SDC_FILE) $(SHIFT_SDC_FILE),$(REV2_FINISH_SETTINGS))

$(FLOW_DIR)/finish/$(DESIGN_NAME).odb: $(FLOW_DIR)/finish/inputs.sha
	@echo "finish: running flow/rev2_finish.tcl"
	@FLOW_INPUT=decap $(LAYOUT_RUN) flow/rev2_finish.tcl > $(FLOW_DIR)/finish/log.txt 2>&1 || { tail -40 $(FLOW_DIR)/finish/log.txt; exit 1; }
	@grep -h "^finish:" $(FLOW_DIR)/finish/log.txt

# GDS, merged from the final DEF and the kit's cell and SRAM layouts
$(FLOW_DIR)/finish/gds.sha: $(call stage_db,finish) FORCE
	$(call refresh_stamp,$(FLOW_DIR)/finish/$(DESIGN_NAME).def flow/gds.py,$(GDS_SETTINGS))

$(FLOW_DIR)/finish/$(DESIGN_NAME).gds: $(FLOW_DIR)/finish/gds.sha
	@echo "gds: merging $(FLOW_DIR)/finish/$(DESIGN_NAME).def"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/finish/$(DESIGN_NAME).def -rd gds=$@ -rd tech=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" > $(FLOW_DIR)/finish/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/finish/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds: wrote" $(FLOW_DIR)/finish/gds.log

# Picture of the routed layout
$(REV2_PICTURE): $(call stage_db,finish) flow/routed_picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/finish/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/routed_picture.tcl > $(FLOW_DIR)/finish/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/finish/picture.log; exit 1; }
	@echo "picture: $@"

# The final layout's parasitics as OpenROAD extracts them, which the rounds read, for the noise check
$(FLOW_DIR)/finish/openroad/$(DESIGN_NAME)_slow.spef: $(call stage_db,finish) flow/eco3_extract.tcl
	@EXTRACT_DEF=$(FLOW_DIR)/finish/$(DESIGN_NAME).def EXTRACT_DIR=$(FLOW_DIR)/finish/openroad \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco3_extract.tcl > $(FLOW_DIR)/finish/extract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/finish/extract.log; exit 1; }
	@grep -h "^eco3_extract:" $(FLOW_DIR)/finish/extract.log

.PHONY: rev2-layout
rev2-layout: $(call stage_db,finish) $(FLOW_DIR)/finish/$(DESIGN_NAME).gds $(REV2_PICTURE) $(PLACED_PICTURE) \
  $(FLOW_DIR)/finish/openroad/$(DESIGN_NAME)_slow.spef

endif
