# ECO 2: a buffered clock entry and a planned reset tree on release 1.1's layout

ECO2_DIR = build/eco2
ECO2_LAYOUT = $(FLOW_DIR)/eco2_final

# Entry buffer candidates for the clk pin net, smallest first, and the cells that may balance cfg_clk
export ECO2_ENTRY_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export ECO2_BALANCE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1

# Timed inputs whose extracted pin nets carry more than this, in pF, get a buffer at the pin
export ECO2_PORT_NET_CAP = 0.03
export ECO2_PORT_BUFFER = sg13g2_buf_8

# Reset tree: the kit's fanout limit, the planned depth, the longest run between repeaters in um, and the
# buffers of the leaf, local, branch, run and trunk levels
export ECO2_RESET_FANOUT = 8
export ECO2_RESET_DEPTH = 6
export ECO2_RESET_SPAN = 1300
export ECO2_RESET_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16

# Nets with a pin in the spine or the channel stay below the read buses, and the long runs go higher
export ECO2_CORRIDOR_LAYERS = Metal2-Metal3
export ECO2_RUN_LAYERS = Metal4-Metal5

# Router commands that only ECO 2 calls
export ECO_HOOKS = tools/eco_hooks.tcl

ECO2_PATCH_SETTINGS = $(sort $(filter ECO2_ENTRY_% ECO2_BALANCE_% ECO2_PORT_% ECO2_RESET_%,$(.VARIABLES))) FILL_CELLS DONT_USE_CELLS \
                      VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES TOOL_VERSIONS
ECO2_ROUTE_SETTINGS = ECO2_CORRIDOR_LAYERS ECO2_RUN_LAYERS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      CTS_TRUNK_LAYERS ANTENNA_CELL ANTENNA_MARGIN DONT_USE_CELLS VIEW_SLOW_LIB_FILES LAYOUT_HOOKS TOOL_VERSIONS
ECO2_REPAIR_SETTINGS = $(ECO1_REPAIR_SETTINGS) VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES ECO_HOOKS
ECO2_FINAL_SETTINGS = $(FINAL_SETTINGS) VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES
$(eval $(call layout_stage,eco2_patch,ECO2_PATCH_SETTINGS,$(call stage_db,eco1_final),flow/eco1_procs.tcl flow/setup_corners.tcl flow/reports.tcl,eco1_final))
$(eval $(call layout_stage,eco2_route,ECO2_ROUTE_SETTINGS,$(call stage_db,eco2_patch),flow/eco1_procs.tcl $(LAYOUT_HOOKS),eco2_patch))
$(eval $(call layout_stage,eco2_repair,ECO2_REPAIR_SETTINGS,$(call stage_db,eco2_route),flow/eco_repair.tcl flow/eco1_procs.tcl flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl $(ECO_HOOKS),eco2_route))
$(eval $(call layout_stage,eco2_final,ECO2_FINAL_SETTINGS,$(call stage_db,eco2_repair),flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl,eco2_repair))

# GDS of ECO 2's layout
$(ECO2_LAYOUT)/gds.sha: $(call stage_db,eco2_final) FORCE
	$(call refresh_stamp,$(ECO2_LAYOUT)/$(DESIGN_NAME).def flow/gds.py,$(GDS_SETTINGS))

$(ECO2_LAYOUT)/$(DESIGN_NAME).gds: $(ECO2_LAYOUT)/gds.sha
	@echo "gds: merging $(ECO2_LAYOUT)/$(DESIGN_NAME).def"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO2_LAYOUT)/$(DESIGN_NAME).def -rd gds=$@ -rd tech=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" > $(ECO2_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds: wrote" $(ECO2_LAYOUT)/gds.log

# No net of the ECO may use Metal4 or Metal5 in the spine or the channel, and the read-path nets that the
# router moved are listed
$(ECO2_LAYOUT)/tracks.txt: $(call stage_db,eco2_final) flow/eco2_tracks.py
	@python3 flow/eco2_tracks.py --start $(FLOW_DIR)/eco1_final/$(DESIGN_NAME).def --final $(ECO2_LAYOUT)/$(DESIGN_NAME).def \
	  --corridors $(FLOW_DIR)/eco2_route/corridors.txt --nets $(FLOW_DIR)/eco2_patch/changed_nets.txt $(FLOW_DIR)/eco2_repair/changed_nets.txt \
	  --removed $(FLOW_DIR)/eco2_patch/removed_nets.txt \
	  --layers Metal4 Metal5 --macro RM_IHPSG13_1P_2048x64_c2_bm_bist > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: eco2 eco2-patch eco2-route eco2-repair eco2-final
eco2: eco2-final
eco2-patch: $(call stage_db,eco2_patch)
eco2-route: $(call stage_db,eco2_route)
eco2-repair: $(call stage_db,eco2_repair)
eco2-final: $(call stage_db,eco2_final) $(ECO2_LAYOUT)/$(DESIGN_NAME).gds $(ECO2_LAYOUT)/tracks.txt runs/eco2.png

# Picture of the whole die with the ECO's cells and nets marked
runs/eco2.png: $(call stage_db,eco2_final) flow/eco2_picture.tcl
	@PICTURE_DEF=$(ECO2_LAYOUT)/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/eco2_picture.tcl > $(ECO2_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $@"

# Sign-off of ECO 2's layout, and the project's own checks on it
ECO2_CONFIG = signoff/$(DESIGN_NAME)_eco2.toml
ECO2_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco2
ECO2_OWN_CHECKS = clock_tree power_grid tm2_spacing four_state scan_shift reset_tree

.PHONY: eco2-signoff eco2-own-checks $(addprefix eco2-own-,$(ECO2_OWN_CHECKS))

$(eval $(call signoff_parts,eco2,$(ECO2_CONFIG),$(ECO2_SIGNOFF_DIR),$(ECO2_LAYOUT),$(ECO2_DIR),eco2))

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
eco2-own-checks:
	@python3 flow/own_checks.py --set eco2 --label "eco2 own-checks" --target eco2-own- --log build/eco2_own_ \
	  --make "$(MAKE)" $(ECO2_OWN_CHECKS)

eco2-own-clock_tree:
	CHECK_DEF=$(ECO2_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(ECO2_SIGNOFF_DIR)/parasitics/%s.spef} \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

eco2-own-power_grid:
	$(OPENROAD) -python signoff/checks/power_grid_current.py --def $(ECO2_LAYOUT)/$(DESIGN_NAME).def \
	  --ir $(ECO2_SIGNOFF_DIR)/ir --config $(ECO2_CONFIG)

eco2-own-tm2_spacing:
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(ECO2_LAYOUT)/$(DESIGN_NAME).gds

# Release 1.2 keeps release 1.1's RTL, so the four-state simulation is the patched copy's
eco2-own-four_state: $(ECO1_DIR)/source.done
	FOUR_STATE_DIR=$(abspath $(ECO2_DIR)/four_state) $(ECO1_SRC)/tools/four_state.sh

eco2-own-scan_shift:
	SCAN_SHIFT_DIR=$(ECO2_DIR)/scan_shift tools/scan_shift.sh $(ECO2_LAYOUT)/$(DESIGN_NAME).v

# An empty CHECK_SPEF times the tree without wires, for a fault's edited layout
eco2-own-reset_tree:
	CHECK_DEF=$(ECO2_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$${CHECK_SPEF-$(ECO2_SIGNOFF_DIR)/parasitics/%s.spef} \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/reset_tree.tcl
