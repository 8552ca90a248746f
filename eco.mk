# Functional ECO 1: the standard's Mode 3 carrier randomization table on the release 1.0 layout

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/carrier_table.patch
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_TREE = rtl tb tests model constraints flow tools signoff design.json Makefile ci.mk signoff.mk handoff.mk formal.mk \
            shift_hold.mk eco.mk eco2.mk eco3.mk gls.mk compact.mk shift.mk shift_power.mk full_drc.mk \
            decap.mk eco4.mk power_basis.mk rev2.mk rev2_bench.mk rev2_power.mk design_rev2.json
# The copy is made again when the sources, the vectors' generator or the unit benches' rules change. The
# timed gate-level bench plays no part in it.
ECO1_STAMPED = rtl tb tests model design.json Makefile ci.mk flow/config.mk tools/tools.mk
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST = $(FLOW_DIR)/eco1_synth/$(DESIGN_NAME).v

.PHONY: eco1-source eco1-units eco1-synth

eco1-source: $(ECO1_DIR)/source.done
eco1-synth: $(ECO1_NETLIST)

# The design file names the patched copy, and the bench reads the copy's vectors
ECO1_DESIGN_EDIT = .files |= map($$root + .) | .bench.files |= map($$root + .) | .bench.data |= map($$root + .) \
  | .model = $$root + .model | .bench.plusargs |= map(. + " +cases=" + $$root + "tests/cases")

# Copy the project, apply the patch, check the generated lookup against its generator and regenerate
# the vectors from the patched model
$(ECO1_DIR)/source.sha: FORCE
	$(call refresh_stamp,$(ECO1_PATCH) $(shell find $(ECO1_STAMPED) -type f -not -path 'tests/cases/*.cells' \
	  -not -path 'tests/cases/*.packets' -not -path 'tests/cases/*.cfg' -not -path 'tests/cases/*.counts' \
	  -not -path 'tests/gls/*' | sort))

$(ECO1_DIR)/source.done: $(ECO1_DIR)/source.sha
	@rm -rf $(ECO1_SRC) $@
	@mkdir -p $(ECO1_SRC)
	@tar -cf - $(ECO1_TREE) | tar -xf - -C $(ECO1_SRC)
	@patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) does not apply"; exit 1; }
	@echo "eco1: applied $(ECO1_PATCH) to $(ECO1_SRC)"
	@mkdir -p $(ECO1_DIR)/generated
	@python3 $(ECO1_SRC)/model/carrier_table.py $(ECO1_DIR)/generated/carrier_position.sv $(ECO1_SRC)/tests/cases/carrier_table.hex
	@cmp $(ECO1_DIR)/generated/carrier_position.sv $(ECO1_SRC)/rtl/carrier_position.sv \
	  || { echo "eco1: rtl/carrier_position.sv in the patch is not what its generator writes"; exit 1; }
	@rm -f $(ECO1_SRC)/tests/cases/*.cells $(ECO1_SRC)/tests/cases/*.packets $(ECO1_SRC)/tests/cases/*.cfg \
	  $(ECO1_SRC)/tests/cases/*.counts
	@python3 $(ECO1_SRC)/tests/cases/gen_vectors.py > $(ECO1_DIR)/vectors.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/vectors.log; exit 1; }
	@tail -1 $(ECO1_DIR)/vectors.log
	@jq --arg root "$(ECO1_SRC)/" '$(ECO1_DESIGN_EDIT)' design.json > $(ECO1_DESIGN)
	@echo "eco1: design file $(ECO1_DESIGN)"
	@touch $@

# The patched model's self-test and the unit benches, in the copy
eco1-units: $(ECO1_DIR)/source.done
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) ci-model ci-units

# Synthesis of the patched RTL
$(FLOW_DIR)/eco1_synth/inputs.sha: $(ECO1_DIR)/source.done FORCE
	$(call refresh_stamp,$(ECO1_RTL_FILES) tools/synth.tcl $(SDC_FILE),$(SYNTH_SETTINGS))

$(ECO1_NETLIST): $(FLOW_DIR)/eco1_synth/inputs.sha
	@echo "eco1 synth: ACS_UNITS=$(ACS_UNITS), $(words $(ECO1_RTL_FILES)) files from $(ECO1_SRC)"
	@SYNTH_FILES="$(ECO1_RTL_FILES)" SYNTH_DIR=$(FLOW_DIR)/eco1_synth $(SYNTH_RUN) > $(FLOW_DIR)/eco1_synth/log.txt 2>&1 \
	  || { tail -40 $(FLOW_DIR)/eco1_synth/log.txt; exit 1; }
	@grep -h "^synthesis:" $(FLOW_DIR)/eco1_synth/log.txt

# The changed registers: the frequency deinterleaver's position register, which the lookup feeds
export ECO1_REGISTERS = u_freq_deint.position\[*
export ECO1_NETLIST

# Fan-in cone of the changed registers in the patched netlist
$(FLOW_DIR)/eco1_cone/inputs.sha: $(ECO1_NETLIST) FORCE
	$(call refresh_stamp,$(ECO1_NETLIST) flow/eco1_cone.tcl flow/eco1_procs.tcl,ECO1_REGISTERS SLOW_LIB_FILES TOOL_VERSIONS)

$(FLOW_DIR)/eco1_cone/cone.tcl: $(FLOW_DIR)/eco1_cone/inputs.sha
	@$(LAYOUT_RUN) flow/eco1_cone.tcl > $(FLOW_DIR)/eco1_cone/log.txt 2>&1 || { tail -20 $(FLOW_DIR)/eco1_cone/log.txt; exit 1; }
	@grep -h "^eco1_cone: [0-9]" $(FLOW_DIR)/eco1_cone/log.txt

# Layout steps on release 1.0's final database, each saved and restarted when its inputs change
ECO1_STAGE_SETTINGS = ECO1_REGISTERS DONT_USE_CELLS TOOL_VERSIONS
# The new cells are spread at ECO1_PLACE_DENSITY over the nearest free square, with free area mapped in
# bins of ECO1_PLACE_BIN um
export ECO1_PLACE_DENSITY = 0.35
export ECO1_PLACE_BIN = 10
ECO1_PLACE_SETTINGS = ECO1_PLACE_DENSITY ECO1_PLACE_BIN FILL_CELLS DONT_USE_CELLS TOOL_VERSIONS
ECO1_REPAIR_SETTINGS = ECO_REPAIR_TOOL_ARGS ROUTE_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES FILL_CELLS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER \
                       MAX_ROUTING_LAYER CTS_TRUNK_LAYERS ANTENNA_CELL ANTENNA_MARGIN DONT_USE_CELLS SLOW_LIB_FILES \
                       FAST_LIB_FILES TOOL_VERSIONS
ECO1_ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS ANTENNA_CELL ANTENNA_MARGIN \
                      DONT_USE_CELLS TOOL_VERSIONS
$(eval $(call layout_stage,eco1_patch,ECO1_STAGE_SETTINGS,$(call stage_db,final) $(FLOW_DIR)/eco1_cone/cone.tcl,flow/eco1_procs.tcl,final))
$(eval $(call layout_stage,eco1_place,ECO1_PLACE_SETTINGS,$(call stage_db,eco1_patch),flow/eco1_procs.tcl,eco1_patch))
$(eval $(call layout_stage,eco1_route,ECO1_ROUTE_SETTINGS,$(call stage_db,eco1_place),,eco1_place))
$(eval $(call layout_stage,eco1_repair,ECO1_REPAIR_SETTINGS,$(call stage_db,eco1_route),flow/eco1_procs.tcl flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl,eco1_route))
$(eval $(call layout_stage,eco1_final,FINAL_SETTINGS,$(call stage_db,eco1_repair),flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl,eco1_repair))

# GDS of the ECO's layout
$(FLOW_DIR)/eco1_final/gds.sha: $(call stage_db,eco1_final) FORCE
	$(call refresh_stamp,$(FLOW_DIR)/eco1_final/$(DESIGN_NAME).def flow/gds.py,$(GDS_SETTINGS))

$(FLOW_DIR)/eco1_final/$(DESIGN_NAME).gds: $(FLOW_DIR)/eco1_final/gds.sha
	@echo "gds: merging $(FLOW_DIR)/eco1_final/$(DESIGN_NAME).def"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/eco1_final/$(DESIGN_NAME).def -rd gds=$@ -rd tech=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" > $(FLOW_DIR)/eco1_final/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/eco1_final/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds: wrote" $(FLOW_DIR)/eco1_final/gds.log

.PHONY: eco1 eco1-patch eco1-place eco1-route eco1-repair eco1-final
eco1: eco1-final
eco1-patch: $(call stage_db,eco1_patch)
eco1-place: $(call stage_db,eco1_place)
eco1-route: $(call stage_db,eco1_route)
eco1-repair: $(call stage_db,eco1_repair)
eco1-final: $(call stage_db,eco1_final) $(FLOW_DIR)/eco1_final/$(DESIGN_NAME).gds runs/eco1.png

# Picture of the changed corner of the layout
runs/eco1.png: $(call stage_db,eco1_final) flow/eco1_picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/eco1_final/$(DESIGN_NAME).def PICTURE_PNG=$@ PICTURE_AREA="0 800 1200 1600" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/eco1_picture.tcl > $(FLOW_DIR)/eco1_final/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/eco1_final/picture.log; exit 1; }
	@echo "picture: $@"

# Sign-off of the ECO's layout, and the project's own checks on it
ECO1_CONFIG = signoff/$(DESIGN_NAME)_eco1.toml
ECO1_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco1
ECO1_LAYOUT = $(FLOW_DIR)/eco1_final
ECO1_OWN_CHECKS = clock_tree power_grid tm2_spacing four_state scan_shift

.PHONY: eco1-signoff eco1-own-checks $(addprefix eco1-own-,$(ECO1_OWN_CHECKS))

# The shift mode's worst hold paths at each corner go into the run's record
$(eval $(call signoff_parts,eco1,$(ECO1_CONFIG),$(ECO1_SIGNOFF_DIR),$(ECO1_LAYOUT),$(ECO1_DIR),eco1))

# A failed own check stands failed unless each item that it lists is on a pending row, within its figure
eco1-own-checks:
	@python3 flow/own_checks.py --set eco1 --label "eco1 own-checks" --target eco1-own- --log build/eco1_own_ \
	  --make "$(MAKE)" $(ECO1_OWN_CHECKS)

eco1-own-clock_tree:
	CHECK_DEF=$(ECO1_LAYOUT)/$(DESIGN_NAME).def CHECK_SPEF=$(ECO1_SIGNOFF_DIR)/parasitics/%s.spef \
	  $(OPENROAD) -no_init -no_splash -exit signoff/checks/clock_tree.tcl

eco1-own-power_grid:
	$(OPENROAD) -python signoff/checks/power_grid_current.py --def $(ECO1_LAYOUT)/$(DESIGN_NAME).def \
	  --ir $(ECO1_SIGNOFF_DIR)/ir --config $(ECO1_CONFIG)

eco1-own-tm2_spacing:
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(ECO1_LAYOUT)/$(DESIGN_NAME).gds

# The patched copy runs its own four-state simulation, on its RTL and vectors
eco1-own-four_state: $(ECO1_DIR)/source.done
	FOUR_STATE_DIR=$(abspath $(ECO1_DIR)/four_state) $(ECO1_SRC)/tools/four_state.sh

eco1-own-scan_shift:
	SCAN_SHIFT_DIR=$(ECO1_DIR)/scan_shift tools/scan_shift.sh $(ECO1_LAYOUT)/$(DESIGN_NAME).v
