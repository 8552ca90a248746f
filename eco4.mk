# ECO 4: decap cells in the free rows of ECO 3's layout, on both products

export ECO4_START ?= eco3_final
export ECO4_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4

# Metal1 spacing from the technology LEF's table: the plain spacing, and the wide spacing where a shape of
# the wide width runs beside another over the run length (um)
export ECO4_METAL1_SPACING = 0.18 0.22 0.30 1.00

# Sizing: tiles of one TopMetal1 strap pitch from the core's origin, ten times each tile's switched
# capacitance at the supply and the clock of each mode
export ECO4_TILE = 180
export ECO4_DECAP_RATIO = 10
export ECO4_SUPPLY = 1.2
export ECO4_FUNC_MHZ = 87.5
export ECO4_SHIFT_MHZ = 25
export ECO4_CAPACITANCE_CORNER = typical
# The worst bounds are named among the tiles that switch at least this many pF
export ECO4_BOUND_MIN_PF = 1

# Power per instance of ECO 3's layout: the functional peak from its sign-off run, the shift windows from
# its own shift-power check
ECO4_SOURCE = $(if $(VARIANT),$(VARIANT)-eco3,eco3)
export ECO4_FUNC_POWER = build/signoff/$(DESIGN_NAME)-$(ECO4_SOURCE)/power/instances.tsv
export ECO4_SHIFT_WINDOWS = build/$(subst -,_,$(ECO4_SOURCE))/shift_power/window_*/instances.tsv
export ECO4_CAPACITANCE = $(DECAP_DIR)/capacitance.tsv

ECO4_SETTINGS = ECO4_START ECO4_DECAP_CELLS ECO4_METAL1_SPACING ECO4_TILE ECO4_DECAP_RATIO ECO4_SUPPLY ECO4_FUNC_MHZ \
                ECO4_SHIFT_MHZ ECO4_CAPACITANCE_CORNER ECO4_BOUND_MIN_PF FILL_CELLS TOOL_VERSIONS

# The stage on ECO 3's final layout. In the trial, decaps go on every free site without the spacing query.
define eco4_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(call stage_db,$(ECO4_START)) decap-capacitance FORCE
	@for file in $$(ECO4_FUNC_POWER) $$(ECO4_CAPACITANCE); do \
	  test -f $$$$file || { echo "$(1): $$$$file is missing: run the sign-off and own checks of ECO 3 first"; exit 1; }; done
	@ls $$(ECO4_SHIFT_WINDOWS) > /dev/null 2>&1 || { echo "$(1): no shift window in $$(ECO4_SHIFT_WINDOWS)"; exit 1; }
	$$(call refresh_stamp,$(call stage_db,$(ECO4_START)) $$(ECO4_FUNC_POWER) $$(ECO4_SHIFT_WINDOWS) $$(ECO4_CAPACITANCE) \
	  flow/eco4_decap.tcl flow/setup.tcl $$(SDC_FILE),$$(ECO4_SETTINGS))

$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "$(1): running flow/eco4_decap.tcl"
	@ECO4_STAGE=$(1) ECO4_QUERY=$(2) FLOW_INPUT=$$(ECO4_START) $$(LAYOUT_RUN) flow/eco4_decap.tcl > $(FLOW_DIR)/$(1)/log.txt 2>&1 \
	  || { tail -40 $(FLOW_DIR)/$(1)/log.txt; exit 1; }
	@grep -h "^$(1):" $(FLOW_DIR)/$(1)/log.txt

$(FLOW_DIR)/$(1)/gds.sha: $(call stage_db,$(1)) FORCE
	$$(call refresh_stamp,$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).def flow/gds.py,$$(GDS_SETTINGS))

$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).gds: $(FLOW_DIR)/$(1)/gds.sha
	@echo "gds: merging $(FLOW_DIR)/$(1)/$$(DESIGN_NAME).def"
	@$$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).def -rd gds=$$@ -rd tech=$$(LYT_FILE) \
	  -rd lefs="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" -rd cells="$$(GDS_FILES)" > $(FLOW_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1)/gds.log; rm -f $$@; exit 1; }
	@grep -h "^gds: wrote" $(FLOW_DIR)/$(1)/gds.log
endef
$(eval $(call eco4_stage,eco4_final,1))
$(eval $(call eco4_stage,eco4_trial,0))

ECO4_LAYOUT = $(FLOW_DIR)/eco4_final

# Picture of the tape-out's routed layout
ECO4_PICTURE ?= runs/eco4.png
$(ECO4_PICTURE): $(call stage_db,eco4_final) flow/routed_picture.tcl
	@PICTURE_DEF=$(ECO4_LAYOUT)/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/routed_picture.tcl > $(ECO4_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO4_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $@"

.PHONY: eco4 eco4-final eco4-trial compact-eco4 compact-eco4-trial
eco4: eco4-final
eco4-final: $(call stage_db,eco4_final) $(ECO4_LAYOUT)/$(DESIGN_NAME).gds $(ECO4_PICTURE)
eco4-trial: $(call stage_db,eco4_trial) $(FLOW_DIR)/eco4_trial/$(DESIGN_NAME).gds

# The derivative's ECO 4, in its own flow folder
compact-eco4:
	@$(MAKE) --no-print-directory VARIANT=compact eco4-final
compact-eco4-trial:
	@$(MAKE) --no-print-directory VARIANT=compact eco4-trial

# Sign-off of ECO 4's layouts, with every own check of ECO 3
ECO4_CONFIG = signoff/$(DESIGN_NAME)_eco4.toml
ECO4_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-eco4
ECO4_DIR = build/eco4
COMPACT_ECO4_CONFIG = signoff/$(DESIGN_NAME)_compact_eco4.toml
COMPACT_ECO4_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)-compact-eco4
COMPACT_ECO4_DIR = build/compact_eco4
COMPACT_ECO4_LAYOUT = build/compact/flow/eco4_final

.PHONY: eco4-signoff compact-eco4-signoff eco4-own-checks compact-eco4-own-checks \
        $(addprefix eco4-own-,$(ECO3_OWN_CHECKS)) $(addprefix compact-eco4-own-,$(ECO3_OWN_CHECKS))

$(eval $(call signoff_parts,eco4,$(ECO4_CONFIG),$(ECO4_SIGNOFF_DIR),$(ECO4_LAYOUT),$(ECO4_DIR),eco4))
$(eval $(call signoff_parts,compact-eco4,$(COMPACT_ECO4_CONFIG),$(COMPACT_ECO4_SIGNOFF_DIR),$(COMPACT_ECO4_LAYOUT),$(COMPACT_ECO4_DIR),compact-eco4))
$(eval $(call eco3_own_checks,eco4,$(ECO4_LAYOUT),$(ECO4_SIGNOFF_DIR),$(ECO4_CONFIG),$(ECO4_DIR),eco4))
$(eval $(call eco3_own_checks,compact-eco4,$(COMPACT_ECO4_LAYOUT),$(COMPACT_ECO4_SIGNOFF_DIR),$(COMPACT_ECO4_CONFIG),$(COMPACT_ECO4_DIR),compact_eco4))
