# ECO 3: crosstalk cures on the asynchronous nets, on release 1.2's layout and on the derivative's

# The layout that the ECO starts from, and whether the main clock's reset tree is built again. The main
# block keeps ECO 2's tree: rebuilt from the loads' middle, which lies in the channel between the macro
# columns, it released 3.209 ns after the synchronizer's edge and its trunk crossed the corridors on Metal4
# and Metal5, while ECO 2's tree with strong repeaters on its runs releases within 3.0 ns.
export ECO3_START ?= eco2_final
export ECO3_REBUILD_TREE ?= 0

# Reset tree: a trunk of strong buffers from the bypass mux to the middle of the loads, repeated every
# span in um and routed wide on the upper layers, and the tree builder's buffers below it
export ECO3_TRUNK_BUFFER = sg13g2_buf_16
export ECO3_TRUNK_SPAN = 800
export ECO3_RUN_LAYERS = Metal4-Metal5
export ECO3_TREE_FANOUT = 8
export ECO3_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16

# Cures: the buffer behind a weak driver, the repeaters of long runs every span in um, the reach in um of a
# group of loads, the layers of wider spacing, and the drivers that count as strong
export ECO3_DRIVER_BUFFER = sg13g2_buf_16
export ECO3_REPEATER = sg13g2_buf_8
export ECO3_RUN_SPAN = 500
export ECO3_GROUP_REACH = 150
export ECO3_SPACING_LAYERS = Metal2-Metal5
export ECO3_STRONG_DRIVERS = _(4|8|16)$$
# Rounds of one cure each, after round 0
export ECO3_ROUNDS = 20

# Nets with a pin in the spine or the channel stay below the read buses, and the reset tree's root stands
# clear of them by this many um; empty where there are none
export ECO3_CORRIDOR_LAYERS ?= Metal2-Metal3
export ECO3_CORRIDOR_CLEARANCE = 40

ECO3_PATCH_SETTINGS = ECO3_START ECO3_REBUILD_TREE ECO3_TRUNK_BUFFER ECO3_TRUNK_SPAN ECO3_RUN_LAYERS ECO3_TREE_FANOUT \
                      ECO3_TREE_BUFFERS ECO3_DRIVER_BUFFER ECO3_REPEATER ECO3_RUN_SPAN ECO3_GROUP_REACH ECO3_SPACING_LAYERS \
                      ECO3_STRONG_DRIVERS ECO3_ROUNDS ECO3_CORRIDOR_LAYERS ECO3_CORRIDOR_CLEARANCE FILL_CELLS DONT_USE_CELLS VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES \
                      ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS ANTENNA_CELL ANTENNA_MARGIN \
                      RCX_RULES LAYOUT_HOOKS NOISE_HOOKS TOOL_VERSIONS
ECO3_REPAIR_SETTINGS = $(ECO1_REPAIR_SETTINGS) VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES NOISE_HOOKS
ECO3_FINAL_SETTINGS = $(FINAL_SETTINGS) VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES NOISE_HOOKS
# The cures go in by rounds, each an extraction by OpenROAD, a session of cures and one of routing, since
# the estimate is read only once a session and without global routes. Round 0 of the first pass rebuilds the
# reset tree where asked. A pass ends when a round finds no net to cure. The second pass, after the
# timing repair, cures what the repair's new cells brought.
ECO3_ROUND_SCRIPTS = flow/eco3_cures.tcl flow/eco3_route.tcl flow/eco3_extract.tcl flow/eco3_procs.tcl flow/eco3_tree.tcl flow/reset_tree.tcl \
                     flow/eco1_procs.tcl flow/setup_corners.tcl flow/extract.tcl $(LAYOUT_HOOKS) $(NOISE_HOOKS)

# A pass of rounds: its name, the stage it starts from, and the tag of its cells' names
define eco3_pass
$(FLOW_DIR)/$(1)/inputs.sha: $(call stage_db,$(2)) FORCE
	$$(call refresh_stamp,$(call stage_db,$(2)) $$(ECO3_ROUND_SCRIPTS) $$(SDC_FILE) $$(SHIFT_SDC_FILE),$$(ECO3_PATCH_SETTINGS))

$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "$(1): cures by rounds, flow/eco3_cures.tcl and flow/eco3_route.tcl"
	@rm -rf $(FLOW_DIR)/$(1)_cures_* $(FLOW_DIR)/$(1)_route_* $(FLOW_DIR)/$(1)_spef_* $(FLOW_DIR)/$(1)/*.txt $(FLOW_DIR)/$(1)/*.log
	@input=$(2); rounds=""; \
	for round in $$$$(seq 0 $$(ECO3_ROUNDS)); do \
	  EXTRACT_DEF=$(FLOW_DIR)/$$$$input/$$(DESIGN_NAME).def EXTRACT_DIR=$(FLOW_DIR)/$(1)_spef_$$$$round \
	    $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/eco3_extract.tcl > $(FLOW_DIR)/$(1)/extract_$$$$round.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)/extract_$$$$round.log; exit 1; }; \
	  ECO3_PASS=$(1) ECO3_PASS_TAG=$(3) ECO3_ROUND=$$$$round FLOW_INPUT=$$$$input ECO3_SPEF_DIR=$(FLOW_DIR)/$(1)_spef_$$$$round \
	    $$(LAYOUT_RUN) flow/eco3_cures.tcl > $(FLOW_DIR)/$(1)/cures_$$$$round.log 2>&1 || { tail -40 $(FLOW_DIR)/$(1)/cures_$$$$round.log; exit 1; }; \
	  grep -h "^eco3_\(cures\|tree\):" $(FLOW_DIR)/$(1)/cures_$$$$round.log; \
	  if ! grep -q . $(FLOW_DIR)/$(1)_cures_$$$$round/changed_nets.txt; then \
	    if test $$$$round -gt 0; then break; else continue; fi; \
	  fi; \
	  ECO3_PASS=$(1) ECO3_ROUND=$$$$round FLOW_INPUT=$(1)_cures_$$$$round $$(LAYOUT_RUN) flow/eco3_route.tcl \
	    > $(FLOW_DIR)/$(1)/route_$$$$round.log 2>&1 || { tail -40 $(FLOW_DIR)/$(1)/route_$$$$round.log; exit 1; }; \
	  grep -h "^eco3_route:" $(FLOW_DIR)/$(1)/route_$$$$round.log; \
	  input=$(1)_route_$$$$round; rounds="$$$$rounds $$$$round"; \
	done; \
	for name in added removed removed_nets changed_nets cures; do \
	  for folder in $$$$(ls -dv $(FLOW_DIR)/$(1)_cures_*); do cat $$$$folder/$$$$name.txt; done | grep -v '^$$$$' \
	    > $(FLOW_DIR)/$(1)/$$$$name.txt; \
	done; \
	cat $(FLOW_DIR)/$(1)_route_*/corridors.txt /dev/null | sort -u > $(FLOW_DIR)/$(1)/corridors.txt; \
	for suffix in .odb .def _slow.spef _typ.spef _fast.spef; do \
	  cp $(FLOW_DIR)/$$$$input/$$(DESIGN_NAME)$$$$suffix $(FLOW_DIR)/$(1)/; \
	done; \
	echo "$(1): rounds routed:$$$${rounds:- none}, the layout of $$$$input, $$$$(wc -l < $(FLOW_DIR)/$(1)/added.txt) cells added"
endef
$(eval $(call eco3_pass,eco3_patch,$(ECO3_START),))
$(eval $(call eco3_pass,eco3_touchup,eco3_repair,touchup_))

$(eval $(call layout_stage,eco3_repair,ECO3_REPAIR_SETTINGS,$(call stage_db,eco3_patch),flow/eco_repair.tcl flow/eco1_procs.tcl \
  flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl $(NOISE_HOOKS),eco3_patch))
$(eval $(call layout_stage,eco3_final,ECO3_FINAL_SETTINGS,$(call stage_db,eco3_touchup),flow/setup_corners.tcl flow/reports.tcl \
  flow/extract.tcl $(NOISE_HOOKS),eco3_touchup))

# Trial of ECO 2's repair with the noise cures on, on a copy of ECO 2's layout, for the record
ECO3_TRIAL_ADDED ?= eco2_patch/added.txt
export ECO3_TRIAL_ADDED
$(eval $(call layout_stage,eco3_trial,ECO2_REPAIR_SETTINGS,$(call stage_db,eco2_final),flow/eco_repair.tcl flow/eco1_procs.tcl \
  flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl $(NOISE_HOOKS),eco2_final))

ECO3_LAYOUT = $(FLOW_DIR)/eco3_final

# GDS of ECO 3's layout
$(ECO3_LAYOUT)/gds.sha: $(call stage_db,eco3_final) FORCE
	$(call refresh_stamp,$(ECO3_LAYOUT)/$(DESIGN_NAME).def flow/gds.py,$(GDS_SETTINGS))

$(ECO3_LAYOUT)/$(DESIGN_NAME).gds: $(ECO3_LAYOUT)/gds.sha
	@echo "gds: merging $(ECO3_LAYOUT)/$(DESIGN_NAME).def"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO3_LAYOUT)/$(DESIGN_NAME).def -rd gds=$@ -rd tech=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" > $(ECO3_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO3_LAYOUT)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds: wrote" $(ECO3_LAYOUT)/gds.log

# The final layout's parasitics as OpenROAD extracts them, which the rounds read
$(ECO3_LAYOUT)/openroad/$(DESIGN_NAME)_slow.spef: $(call stage_db,eco3_final) flow/eco3_extract.tcl
	@EXTRACT_DEF=$(ECO3_LAYOUT)/$(DESIGN_NAME).def EXTRACT_DIR=$(ECO3_LAYOUT)/openroad \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco3_extract.tcl > $(ECO3_LAYOUT)/extract.log 2>&1 \
	  || { tail -20 $(ECO3_LAYOUT)/extract.log; exit 1; }
	@grep -h "^eco3_extract:" $(ECO3_LAYOUT)/extract.log

# No net of the ECO may use Metal4 or Metal5 in the spine or the channel
$(ECO3_LAYOUT)/tracks.txt: $(call stage_db,eco3_final) flow/eco2_tracks.py
	@python3 flow/eco2_tracks.py --start $(FLOW_DIR)/$(ECO3_START)/$(DESIGN_NAME).def --final $(ECO3_LAYOUT)/$(DESIGN_NAME).def \
	  --corridors $(FLOW_DIR)/eco3_patch/corridors.txt --nets $(FLOW_DIR)/eco3_patch/changed_nets.txt $(FLOW_DIR)/eco3_repair/changed_nets.txt \
	  $(FLOW_DIR)/eco3_touchup/changed_nets.txt --removed $(FLOW_DIR)/eco3_patch/removed_nets.txt \
	  --layers Metal4 Metal5 --macro RM_IHPSG13_1P_2048x64_c2_bm_bist > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Picture of the whole die with the ECO's cells and their nets marked
ECO3_PICTURE ?= runs/eco3.png
$(ECO3_PICTURE): $(call stage_db,eco3_final) flow/eco3_picture.tcl
	@PICTURE_DEF=$(ECO3_LAYOUT)/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_CELLS="$(FLOW_DIR)/eco3_patch/added.txt $(FLOW_DIR)/eco3_repair/changed.txt $(FLOW_DIR)/eco3_touchup/added.txt" \
	  $(OPENROAD) -exit -no_splash flow/eco3_picture.tcl > $(ECO3_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO3_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $@"

ECO3_CHECKS = $(ECO3_LAYOUT)/$(DESIGN_NAME).gds $(ECO3_PICTURE) $(ECO3_LAYOUT)/openroad/$(DESIGN_NAME)_slow.spef \
              $(if $(ECO3_CORRIDOR_LAYERS),$(ECO3_LAYOUT)/tracks.txt)

.PHONY: eco3 eco3-patch eco3-repair eco3-touchup eco3-final eco3-trial compact-eco3
eco3: eco3-final
eco3-patch: $(call stage_db,eco3_patch)
eco3-repair: $(call stage_db,eco3_repair)
eco3-touchup: $(call stage_db,eco3_touchup)
eco3-final: $(call stage_db,eco3_final) $(ECO3_CHECKS)
eco3-trial: $(call stage_db,eco3_trial)

# The derivative's ECO 3, in its own flow folder
compact-eco3:
	@$(MAKE) --no-print-directory VARIANT=compact eco3-final

# Sign-off of ECO 3's layouts, and the project's own checks on them
ECO3_CONFIG = signoff/$(DESIGN_NAME)_eco3.toml
ECO3_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco3
ECO3_DIR = build/eco3
COMPACT_ECO3_CONFIG = signoff/$(DESIGN_NAME)_compact_eco3.toml
COMPACT_ECO3_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-compact-eco3
COMPACT_ECO3_DIR = build/compact_eco3
COMPACT_ECO3_LAYOUT = build/compact/flow/eco3_final
ECO3_OWN_CHECKS = clock_tree power_grid tm2_spacing four_state scan_shift reset_tree noise gls shift_power power_basis

.PHONY: eco3-signoff compact-eco3-signoff eco3-own-checks compact-eco3-own-checks \
        $(addprefix eco3-own-,$(ECO3_OWN_CHECKS)) $(addprefix compact-eco3-own-,$(ECO3_OWN_CHECKS))

$(eval $(call signoff_parts,eco3,$(ECO3_CONFIG),$(ECO3_SIGNOFF_DIR),$(ECO3_LAYOUT),$(ECO3_DIR),eco3))
$(eval $(call signoff_parts,compact-eco3,$(COMPACT_ECO3_CONFIG),$(COMPACT_ECO3_SIGNOFF_DIR),$(COMPACT_ECO3_LAYOUT),$(COMPACT_ECO3_DIR),compact-eco3))

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
define eco3_own_checks
$(1)-own-checks:
	@python3 flow/own_checks.py --set $(1) --label "$(1) own-checks" --target $(1)-own- --log build/$(subst -,_,$(1))_own_ \
	  --make "$$(MAKE)" $$(ECO3_OWN_CHECKS)

$(1)-own-clock_tree:
	CHECK_DEF=$(2)/$$(DESIGN_NAME).def CHECK_SPEF=$$$${CHECK_SPEF-$(3)/parasitics/%s.spef} \
	  $$(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

$(1)-own-power_grid:
	$$(OPENROAD) -python signoff/checks/power_grid_current.py --def $(2)/$$(DESIGN_NAME).def \
	  --ir $(3)/ir --config $(4) --out $(5)/power_grid

$(1)-own-tm2_spacing:
	$$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(2)/$$(DESIGN_NAME).gds

$(1)-own-four_state: $$(ECO1_DIR)/source.done
	FOUR_STATE_DIR=$$(abspath $(5)/four_state) $$(ECO1_SRC)/tools/four_state.sh

$(1)-own-scan_shift:
	SCAN_SHIFT_DIR=$(5)/scan_shift tools/scan_shift.sh $(2)/$$(DESIGN_NAME).v

$(1)-own-reset_tree:
	CHECK_DEF=$(2)/$$(DESIGN_NAME).def CHECK_SPEF=$$$${CHECK_SPEF-$(3)/parasitics/%s.spef} \
	  CHECK_RESET_MAX_FANOUT=8 CHECK_RESET_MAX_ARRIVAL=3.0 CHECK_RESET_MAX_DEPTH= \
	  $$(OPENROAD) -no_init -no_splash -exit signoff/checks/reset_tree.tcl

$(1)-own-noise:
	CHECK_DEF=$$$${CHECK_DEF-$(2)/$$(DESIGN_NAME).def} CHECK_SPEF=$$$${CHECK_SPEF-$(3)/parasitics/%s.spef} \
	  $$(LAYOUT_RUN) signoff/checks/noise.tcl

# The timed simulation reads the hand-off set's SDF files, which come from the sign-off run's parasitics
$(1)-own-gls:
	$$(MAKE) --no-print-directory sdf-$(6)
	$$(MAKE) --no-print-directory gls gls-fault gls-nochecks GLS_NETLIST=$(2)/$$(DESIGN_NAME).v GLS_SIGNOFF_DIR=$(3) \
	  GLS_SDF_DIR=$$(VIEWS_DIR)/$$(DESIGN_NAME)-$(6) GLS_DIR=$(5)/gls

# The shift workload on the layout's netlist, then its power and drop on the sign-off run's parasitics, after
# the same script has reproduced the sign-off's functional power and drop
$(1)-own-shift_power:
	$$(MAKE) --no-print-directory shift-workload shift-power-calibration shift-power SHIFT_NETLIST=$(2)/$$(DESIGN_NAME).v \
	  SHIFT_DIR=$(5)/shift SHIFT_LAYOUT=$(2) SHIFT_SIGNOFF_DIR=$(3) SHIFT_CONFIG=$(4) SHIFT_POWER_DIR=$(5)/shift_power
endef
$(eval $(call eco3_own_checks,eco3,$(ECO3_LAYOUT),$(ECO3_SIGNOFF_DIR),$(ECO3_CONFIG),$(ECO3_DIR),eco3))
$(eval $(call eco3_own_checks,compact-eco3,$(COMPACT_ECO3_LAYOUT),$(COMPACT_ECO3_SIGNOFF_DIR),$(COMPACT_ECO3_CONFIG),$(COMPACT_ECO3_DIR),compact_eco3))
