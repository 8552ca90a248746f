# Wellfleet-FEC

SHELL := /bin/bash

include flow/config.mk
# A derivative's settings, over the main block's: make VARIANT=compact reads flow/compact.mk
VARIANT ?=
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
endif
include tools/tools.mk

export FLOW_DIR ?= build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# A dry run prints the sign-off command instead of running it, because the sign-off recipes call make,
# and make runs those lines even under -n
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
override SIGNOFF := echo make -n, no sign-off: $(SIGNOFF)
endif

# Synthesis reads the design's file list
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
export SYNTH_FILES = $(RTL_FILES)
SYNTH_LIB_FILES ?= $(SLOW_LIB_FILES)
export SYNTH_LIBS = $(SYNTH_LIB_FILES)
export SYNTH_LEFS = $(TECH_LEF) $(SC_LEF)
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_DIR = $(FLOW_DIR)/synth

NETLIST = $(FLOW_DIR)/synth/$(DESIGN_NAME).v
stage_db = $(FLOW_DIR)/$(1)/$(DESIGN_NAME).odb

# Settings that each stage reads, by prefix
SYNTH_SETTINGS = DESIGN_NAME ACS_UNITS SYNTH_DONT_USE SYNTH_CLOCK_GATE SLOW_LIB_FILES SYNTH_LIB_FILES TECH_LEF SC_LEF TOOL_VERSIONS
FLOORPLAN_SETTINGS = $(sort $(filter CORE_% DIE_AREA MACRO_% SINK_% IO_% CLOCK_% REGISTER_% PDN_% PLACE_SITE %_ROUTING_LAYER \
                       TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SETRC_FILE,$(.VARIABLES))) TOOL_VERSIONS
GPLACE_SETTINGS = PLACE_DENSITY PLACE_TIMING_DRIVEN DONT_USE_CELLS TOOL_VERSIONS
STITCH_SETTINGS = SCAN_BAND_HEIGHT TOOL_VERSIONS
PLACE_SETTINGS = MACRO_CLOCK_OFFSET DONT_USE_CELLS $(filter RESET_TREE_%,$(.VARIABLES)) TOOL_VERSIONS
ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENTS READ_PATH_LAYERS ROUTE_SETUP_MARGIN ROUTE_WNS_LIMIT ANTENNA_CELL ANTENNA_MARGIN \
                 FILL_CELLS HOLD_SLACK_MARGIN CTS_TRUNK_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOKS TOOL_VERSIONS
ECO_SETTINGS = ECO_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS RCX_RULES FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS \
               LAYOUT_HOOKS TOOL_VERSIONS
FINAL_SETTINGS = RCX_RULES FILL_CELLS SLOW_LIB_FILES FAST_LIB_FILES TOOL_VERSIONS
GDS_SETTINGS = LYT_FILE GDS_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS
VIEW_SETTINGS = VIEW_SLOW_LIB_FILES VIEW_TYP_LIB_FILES VIEW_FAST_LIB_FILES TOOL_VERSIONS
CTS_SETTINGS = $(sort $(filter CTS_% PORT_% RESET_TREE_% %_HOLD_MARGIN %_SLACK_MARGIN,$(.VARIABLES))) MACRO_CLOCK_OFFSET DONT_USE_CELLS \
               SLOW_LIB_FILES FAST_LIB_FILES TOOL_VERSIONS

.PHONY: all synth floorplan gplace stitch place cts route eco final gds views routed-picture picture ci-flow check-flow check-floorplan early clean-flow FORCE

all: place

synth: $(NETLIST)
floorplan: $(call stage_db,floorplan)
gplace: $(call stage_db,gplace)
stitch: $(call stage_db,stitch)
place: $(call stage_db,place) picture
cts: $(call stage_db,cts)
route: $(call stage_db,route)
eco: $(call stage_db,eco)
final: $(call stage_db,final) gds routed-picture
gds: $(FLOW_DIR)/final/$(DESIGN_NAME).gds

# Refresh a stage's stamp only when the content of its inputs or its settings changes. The new stamp is
# written under a name of its own, because sign-off jobs that run side by side can refresh one stamp together.
define refresh_stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	  { sha256sum $(1); $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis. SYNTH_SOURCE names what must exist before the RTL files are read, such as a patched copy.
SYNTH_SOURCE ?=
$(FLOW_DIR)/synth/inputs.sha: $(SYNTH_SOURCE) FORCE
	$(call refresh_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILE),$(SYNTH_SETTINGS))

$(NETLIST): $(FLOW_DIR)/synth/inputs.sha
	@echo "synth: ACS_UNITS=$(ACS_UNITS), $(words $(RTL_FILES)) files"
	@$(SYNTH_RUN) > $(FLOW_DIR)/synth/log.txt 2>&1 || { tail -40 $(FLOW_DIR)/synth/log.txt; exit 1; }
	@grep -h "^synthesis:" $(FLOW_DIR)/synth/log.txt

# A layout stage: its name, its settings, the file it reads, its other scripts and the stage it starts from
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(3) FORCE
	$$(call refresh_stamp,$(3) flow/setup.tcl $$(filter flow/%.tcl tools/%.tcl,$$(wildcard flow/$(1).tcl $(4))) $$(SDC_FILE),$$($(2)))

$(FLOW_DIR)/$(1)/$$(DESIGN_NAME).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "$(1): running flow/$(1).tcl"
	@FLOW_INPUT=$(5) $$(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1)/log.txt 2>&1 || { tail -40 $(FLOW_DIR)/$(1)/log.txt; exit 1; }
	@grep -h "^$(1):" $(FLOW_DIR)/$(1)/log.txt || true
endef

$(eval $(call layout_stage,floorplan,FLOORPLAN_SETTINGS,$(NETLIST),flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl,netlist))
$(eval $(call layout_stage,gplace,GPLACE_SETTINGS,$(call stage_db,floorplan),,floorplan))
$(eval $(call layout_stage,stitch,STITCH_SETTINGS,$(call stage_db,gplace),,gplace))
$(eval $(call layout_stage,place,PLACE_SETTINGS,$(call stage_db,stitch),flow/report_paths.tcl flow/path_tables.tcl flow/reset_tree.tcl,stitch))
$(eval $(call layout_stage,cts,CTS_SETTINGS,$(call stage_db,place),flow/setup_corners.tcl flow/reports.tcl flow/clock_branches.tcl flow/pin_buffers.tcl flow/reset_tree.tcl,place))
$(eval $(call layout_stage,route,ROUTE_SETTINGS,$(call stage_db,cts),flow/setup_corners.tcl flow/reports.tcl $(LAYOUT_HOOKS),cts))
$(eval $(call layout_stage,eco,ECO_SETTINGS,$(call stage_db,route),flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl $(LAYOUT_HOOKS),route))
$(eval $(call layout_stage,final,FINAL_SETTINGS,$(call stage_db,eco),flow/setup_corners.tcl flow/reports.tcl flow/extract.tcl flow/path_tables.tcl,eco))

# GDS, merged from the final DEF and the kit's cell and SRAM layouts
KLAYOUT ?= klayout
$(FLOW_DIR)/final/gds.sha: $(call stage_db,final) FORCE
	$(call refresh_stamp,$(FLOW_DIR)/final/$(DESIGN_NAME).def flow/gds.py,$(GDS_SETTINGS))

$(FLOW_DIR)/final/$(DESIGN_NAME).gds: $(FLOW_DIR)/final/gds.sha
	@echo "gds: merging $(FLOW_DIR)/final/$(DESIGN_NAME).def"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/final/$(DESIGN_NAME).def -rd gds=$@ -rd tech=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" > $(FLOW_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds: wrote" $(FLOW_DIR)/final/gds.log

# Hand-off views: GDS, abstract, netlist, constraints and timing views per mode, parasitics and delays per corner.
# The parasitics, timing views and delays come from the sign-off run that judged the layout, with its Liberty.
# Each set of views is one layout with its sign-off run, in a folder of its own under VIEWS_DIR.
SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
VIEWS_DIR ?= build/views
VIEW_SETS ?= eco3 compact_eco3 eco4 compact_eco4 rev2

# Each set names its layout's flow folder and stage and its sign-off run, and handoff.mk names its sign-off
# configuration. A set is built once its name is in VIEW_SETS.
# Release 1.2, the layout after ECO 2
VIEW_FLOW_eco2 = $(FLOW_DIR)
VIEW_STAGE_eco2 = eco2_final
VIEW_SIGNOFF_DIR_eco2 = build/signoff/$(DESIGN_NAME)-eco2

# The compact derivative, from its own flow folder
VIEW_FLOW_compact = build/compact/flow
VIEW_STAGE_compact = final
VIEW_SIGNOFF_DIR_compact = build/signoff/$(DESIGN_NAME)-compact

# Release 1.4, ECO 3 on each product
VIEW_FLOW_eco3 = $(FLOW_DIR)
VIEW_STAGE_eco3 = eco3_final
VIEW_SIGNOFF_DIR_eco3 = build/signoff/$(DESIGN_NAME)-eco3
VIEW_FLOW_compact_eco3 = build/compact/flow
VIEW_STAGE_compact_eco3 = eco3_final
VIEW_SIGNOFF_DIR_compact_eco3 = build/signoff/$(DESIGN_NAME)-compact-eco3

# Release 1.6, ECO 4 on each product, the tape-out
VIEW_FLOW_eco4 = $(FLOW_DIR)
VIEW_STAGE_eco4 = eco4_final
VIEW_SIGNOFF_DIR_eco4 = build/signoff/$(DESIGN_NAME)-eco4
VIEW_FLOW_compact_eco4 = build/compact/flow
VIEW_STAGE_compact_eco4 = eco4_final
VIEW_SIGNOFF_DIR_compact_eco4 = build/signoff/$(DESIGN_NAME)-compact-eco4

# Release 2.0, revision 2 of the main block, from its own flow folder
VIEW_FLOW_rev2 = build/rev2/flow
VIEW_STAGE_rev2 = finish
VIEW_SIGNOFF_DIR_rev2 = build/signoff/$(DESIGN_NAME)-rev2

VIEW_CORNERS = slow typ fast
VIEW_CORNER_slow = slow_1p08V_125C
VIEW_CORNER_typ = typ_1p20V_25C
VIEW_CORNER_fast = fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_SDC_func = $(SDC_FILE)
VIEW_SDC_shift = $(SHIFT_SDC_FILE)

# A timing view is DESIGN_CORNER.lib in the functional mode, as in release 1.3, and DESIGN_MODE_CORNER.lib in another
view_name = $(if $(filter func,$(1)),$(2),$(1)_$(2))
view_libs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(call view_name,$(mode),$(corner)).lib))
VIEW_NAMES = $(addprefix $(DESIGN_NAME),.gds .lef .v $(addsuffix .sdc,$(addprefix _,$(VIEW_MODES))) $(view_libs) \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).sdf))
view_dir = $(VIEWS_DIR)/$(DESIGN_NAME)-$(1)
view_files = $(addprefix $(call view_dir,$(1))/,$(VIEW_NAMES))
view_layout = $(VIEW_FLOW_$(1))/$(VIEW_STAGE_$(1))/$(DESIGN_NAME)
view_spef = $(VIEW_SIGNOFF_DIR_$(1))/parasitics/$(VIEW_CORNER_$(2)).spef
view_spefs = $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(1),$(corner)))

# Layout session of one timing view: set, mode, corner
define timing_view
VIEWS_DIR=$(call view_dir,$(1)) FLOW_DIR=$(VIEW_FLOW_$(1)) FLOW_INPUT=$(VIEW_STAGE_$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
  VIEW_SPEF=$(call view_spef,$(1),$(3)) $(LAYOUT_RUN) flow/timing_model.tcl > $(call view_dir,$(1))/timing_model_$(call view_name,$(2),$(3)).log 2>&1 \
  || { tail -20 $(call view_dir,$(1))/timing_model_$(call view_name,$(2),$(3)).log; exit 1; }
endef

.PHONY: $(addprefix views-,$(VIEW_SETS)) $(addprefix sdf-,$(VIEW_SETS))
views: $(addprefix views-,$(VIEW_SETS))

# Rules for the views of one set
define view_set
views-$(1): $(call view_files,$(1))
sdf-$(1): $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(DESIGN_NAME)_$(corner).sdf)

$(call view_dir,$(1))/inputs.sha: $(call view_layout,$(1)).odb FORCE
	@for spef in $(call view_spefs,$(1)); do test -f $$$$spef || { echo "views: $$$$spef is missing: run make signoff first"; exit 1; }; done
	$$(call refresh_stamp,$(call view_layout,$(1)).odb $(call view_spefs,$(1)) flow/views.tcl flow/timing_model.tcl \
	  flow/view_tables.tcl flow/sdf.tcl flow/setup_corners.tcl $$(SDC_FILE) $$(SHIFT_SDC_FILE),$$(VIEW_SETTINGS) SDF_TOOL_ARGS)

# Merge the GDS again from the layout's DEF, since the layout's own may carry time stamps
$(call view_dir,$(1))/gds.sha: $(call view_layout,$(1)).odb FORCE
	$$(call refresh_stamp,$(call view_layout,$(1)).def flow/gds.py,$$(GDS_SETTINGS))

$(call view_dir,$(1))/$(DESIGN_NAME).gds: $(call view_dir,$(1))/gds.sha
	@$$(KLAYOUT) -zz -r flow/gds.py -rd def=$(call view_layout,$(1)).def -rd gds=$$@ -rd tech=$$(LYT_FILE) \
	  -rd lefs="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" -rd cells="$$(GDS_FILES)" > $(call view_dir,$(1))/gds.log 2>&1 \
	  || { tail -20 $(call view_dir,$(1))/gds.log; rm -f $$@; exit 1; }
	@grep -h "^gds: wrote" $(call view_dir,$(1))/gds.log

$(call view_dir,$(1))/$(DESIGN_NAME).v: $(call view_dir,$(1))/inputs.sha
	@cp $(call view_layout,$(1)).v $$@

$(call view_dir,$(1))/$(DESIGN_NAME)_%.spef: $(call view_dir,$(1))/inputs.sha
	@cp $(VIEW_SIGNOFF_DIR_$(1))/parasitics/$$(VIEW_CORNER_$$*).spef $$@

$(addprefix $(call view_dir,$(1))/$(DESIGN_NAME),.lef _func.sdc _shift.sdc) &: $(call view_dir,$(1))/inputs.sha
	@VIEWS_DIR=$(call view_dir,$(1)) FLOW_DIR=$(VIEW_FLOW_$(1)) FLOW_INPUT=$(VIEW_STAGE_$(1)) $$(LAYOUT_RUN) flow/views.tcl \
	  > $(call view_dir,$(1))/views.log 2>&1 || { tail -20 $(call view_dir,$(1))/views.log; exit 1; }
	@grep -h "^views:" $(call view_dir,$(1))/views.log

# The timing views are written one mode and corner a session, from constraints without the ports' driving
# cells. The writer's model stays beside each view as its name with _model added.
$(call view_dir,$(1))/%_undriven.sdc: $(call view_dir,$(1))/inputs.sha
	@grep -v "^set_driving_cell" $$(VIEW_SDC_$$*) > $$@

$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(DESIGN_NAME)_$(corner).lib): $(call view_dir,$(1))/$(DESIGN_NAME)_%.lib: \
  $(call view_dir,$(1))/inputs.sha $(call view_dir,$(1))/func_undriven.sdc
	@$$(call timing_view,$(1),func,$$*)
	@grep -h "^views:" $(call view_dir,$(1))/timing_model_$$*.log

$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(DESIGN_NAME)_shift_$(corner).lib): $(call view_dir,$(1))/$(DESIGN_NAME)_shift_%.lib: \
  $(call view_dir,$(1))/inputs.sha $(call view_dir,$(1))/shift_undriven.sdc
	@$$(call timing_view,$(1),shift,$$*)
	@grep -h "^views:" $(call view_dir,$(1))/timing_model_shift_$$*.log

# The delays are written one corner a session, with the ports driven and loaded as the sign-off does
$(call view_dir,$(1))/sdf_ports.sdc: $(call view_dir,$(1))/inputs.sha
	@grep -E "^set_(driving_cell|load) " $$(SDC_FILE) > $$@

$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(DESIGN_NAME)_$(corner).sdf): $(call view_dir,$(1))/$(DESIGN_NAME)_%.sdf: \
  $(call view_dir,$(1))/inputs.sha $(call view_dir,$(1))/sdf_ports.sdc
	@VIEWS_DIR=$(call view_dir,$(1)) FLOW_DIR=$(VIEW_FLOW_$(1)) FLOW_INPUT=$(VIEW_STAGE_$(1)) VIEW_CORNER=$$* \
	  VIEW_SPEF=$$(call view_spef,$(1),$$*) SDF_PORTS=$(call view_dir,$(1))/sdf_ports.sdc VIEW_SDF=$$@ $$(LAYOUT_RUN) flow/sdf.tcl \
	  > $(call view_dir,$(1))/sdf_$$*.log 2>&1 || { tail -20 $(call view_dir,$(1))/sdf_$$*.log; exit 1; }
	@grep -h "^views:" $(call view_dir,$(1))/sdf_$$*.log

# Give the table step a slow model in which one output bears a name that the layout lacks. The step must
# refuse it, naming that pin.
.PHONY: check-view-tables-$(1)
check-view-tables-$(1): $(call view_dir,$(1))/$(DESIGN_NAME)_slow.lib
	@rm -rf $(call view_dir,$(1))/check
	@mkdir -p $(call view_dir,$(1))/check
	@cp $(call view_dir,$(1))/func_undriven.sdc $(call view_dir,$(1))/check/
	@sed 's/pin("$$(VIEW_CHECK_PIN)")/pin("$$(VIEW_CHECK_PIN)_absent")/' $(call view_dir,$(1))/$(DESIGN_NAME)_slow_model.lib \
	  > $(call view_dir,$(1))/check/model.lib
	@if VIEWS_DIR=$(call view_dir,$(1))/check FLOW_DIR=$(VIEW_FLOW_$(1)) FLOW_INPUT=$(VIEW_STAGE_$(1)) VIEW_MODE=func VIEW_CORNER=slow \
	  VIEW_SPEF=$(call view_spef,$(1),slow) VIEW_MODEL=$(call view_dir,$(1))/check/model.lib \
	  $$(LAYOUT_RUN) flow/timing_model.tcl > $(call view_dir,$(1))/check/timing_model.log 2>&1; then \
	  echo "views check: FAIL, the table step took a model with $$(VIEW_CHECK_PIN)_absent"; exit 1; fi
	@grep -F "$$(VIEW_CHECK_PIN)_absent, a pin of" $(call view_dir,$(1))/check/timing_model.log | grep -q "is no port of the layout" \
	  || { echo "views check: FAIL, the table step stopped for another reason"; tail -5 $(call view_dir,$(1))/check/timing_model.log; exit 1; }
	@echo "views check: the table step refused a model whose output $$(VIEW_CHECK_PIN)_absent the layout lacks"

# Read the views back against the sign-off run's port timing, in every mode and corner
.PHONY: readback-$(1) check-readback-$(1)
readback-$(1): $(addprefix $(call view_dir,$(1))/$(DESIGN_NAME),.lef .v $(view_libs))
	@set -o pipefail; python3 flow/handoff_readback.py --views $(call view_dir,$(1)) --run $(VIEW_SIGNOFF_DIR_$(1)) \
	  --design $(DESIGN_NAME) --modes $(VIEW_MODES) --tech-lef $$(TECH_LEF) --driver-libs '$$(HANDOFF_DRIVER_LIBS)' \
	  --tolerance $$(HANDOFF_TOLERANCE) --openroad $$(OPENROAD) --threads $$(THREADS) --work $(call view_dir,$(1))/readback \
	  | tee $(call view_dir,$(1))/readback.log

# Read back a slow shift view whose late arcs to one output are later by twice the tolerance. The read-back
# must fail on that output.
check-readback-$(1): $(addprefix $(call view_dir,$(1))/$(DESIGN_NAME),.lef .v _shift_slow.lib)
	@rm -rf $(call view_dir,$(1))/check_readback
	@if python3 flow/handoff_readback.py --views $(call view_dir,$(1)) --run $(VIEW_SIGNOFF_DIR_$(1)) --design $(DESIGN_NAME) \
	  --modes shift --corners slow --parts timing --tech-lef $$(TECH_LEF) --driver-libs '$$(HANDOFF_DRIVER_LIBS)' \
	  --tolerance $$(HANDOFF_TOLERANCE) --openroad $$(OPENROAD) --threads $$(THREADS) --delay-arc '$$(READBACK_CHECK_PIN)' \
	  --work $(call view_dir,$(1))/check_readback > $(call view_dir,$(1))/check_readback.log 2>&1; then \
	  echo "read-back check: FAIL, the read-back passed a view with $$(READBACK_CHECK_PIN) delayed"; exit 1; fi
	@grep -F " $$(READBACK_CHECK_PIN) " $(call view_dir,$(1))/check_readback.log | grep "MISMATCH" \
	  || { echo "read-back check: FAIL, the read-back failed for another reason"; tail -5 $(call view_dir,$(1))/check_readback.log; exit 1; }
	@grep -h "delayed\|FAIL:" $(call view_dir,$(1))/check_readback.log
	@echo "read-back check: the read-back refused a shift view whose arcs to $$(READBACK_CHECK_PIN) are late"
endef
VIEW_CHECK_PIN ?= pkt_valid
READBACK_CHECK_PIN ?= scan_out[0]
$(foreach set,$(VIEW_SETS),$(eval $(call view_set,$(set))))

# Picture of the routed layout
ROUTED_PICTURE ?= runs/routed.png
routed-picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(call stage_db,final) flow/routed_picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/final/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/routed_picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final/picture.log; exit 1; }
	@echo "picture: $@"

# Picture of the placed layout
PLACED_PICTURE ?= runs/placed.png
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(call stage_db,place) flow/picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/place/$(DESIGN_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/place/picture.log; exit 1; }
	@echo "picture: $@"

# Checks for CI, on the globally placed and stitched design
ci-flow: check-flow check-floorplan early

check-flow: stitch
	@FLOW_INPUT=stitch $(LAYOUT_RUN) flow/check_flow.tcl > $(FLOW_DIR)/stitch/check_flow.log 2>&1; status=$$?; \
	  grep "^check" $(FLOW_DIR)/stitch/check_flow.log; exit $$status

check-floorplan: stitch
	@FLOW_INPUT=stitch $(LAYOUT_RUN) flow/check_floorplan.tcl > $(FLOW_DIR)/stitch/check_floorplan.log 2>&1; status=$$?; \
	  grep "^floorplan check" $(FLOW_DIR)/stitch/check_floorplan.log; exit $$status

SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
early: stitch
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/stitch/$(DESIGN_NAME).def --out $(FLOW_DIR)/early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

include ci.mk
include signoff.mk
include shift_hold.mk
include handoff.mk
include formal.mk
include eco.mk
include eco2.mk
include compact.mk
include eco3.mk
include gls.mk
include shift.mk
include shift_power.mk
include full_drc.mk
include decap.mk
include eco4.mk
include power_basis.mk
include rev2.mk

include rev2_bench.mk
include rev2_gls.mk
include rev2_power.mk
