# Hand-off sets

# Each set of views goes out with its power reports and read-back, in a folder of its own under HANDOFF_DIR
HANDOFF_DIR ?= build/handoff
HANDOFF_SETS ?= rev2 compact_eco4
HANDOFF_CONFIG_eco2 = signoff/$(DESIGN_NAME)_eco2.toml
HANDOFF_CONFIG_compact = signoff/$(DESIGN_NAME)_compact.toml
HANDOFF_CONFIG_eco3 = signoff/$(DESIGN_NAME)_eco3.toml
HANDOFF_CONFIG_compact_eco3 = signoff/$(DESIGN_NAME)_compact_eco3.toml
HANDOFF_CONFIG_eco4 = signoff/$(DESIGN_NAME)_eco4.toml
HANDOFF_CONFIG_compact_eco4 = signoff/$(DESIGN_NAME)_compact_eco4.toml
HANDOFF_CONFIG_rev2 = signoff/$(DESIGN_NAME)_rev2.toml
handoff_dir = $(HANDOFF_DIR)/$(DESIGN_NAME)-$(1)

# Port timing of the views may differ from the run's by 5 ps. In either mode, outputs agree within 3.7 ps at
# the slow corner on release 1.2's set (3.6 typical, 2.5 fast) and within 4.2 ps on the derivative's (3.5,
# 2.4), and inputs where the view gives more slack within 2.8 and 3.4 ps.
HANDOFF_TOLERANCE ?= 0.005

# Port drivers are timed with the platform's cell views, which sign-off reads. {corner} stands for the run's corner.
HANDOFF_DRIVER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_{corner}.lib

# The tape-out's sets, revision 2 and the derivative's ECO 4, then the GDS sums
.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_SETS))
	@$(MAKE) --no-print-directory gds-sums

# Rules for the hand-off of one set. It rests on the set's last whole sign-off run, which `make signoff`
# writes. That run must have judged the very layout of the views, so from a clean checkout run
# `make signoff` before `make handoff`.
define handoff_set
.PHONY: handoff-$(1) handoff-$(1)-source handoff-$(1)-views handoff-$(1)-power handoff-$(1)-readback

# List every file of the set with its SHA-256 sum
handoff-$(1): check-tools handoff-$(1)-power handoff-$(1)-readback
	@cd $(call handoff_dir,$(1)) && for file in $(VIEW_NAMES) source.txt readback.log; do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing from the set"; exit 1; }; done
	@cd $(call handoff_dir,$(1)) && find . -type f ! -name 'manifest.txt*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.txt.new
	@mv $(call handoff_dir,$(1))/manifest.txt.new $(call handoff_dir,$(1))/manifest.txt
	@echo "handoff: the set is in $(call handoff_dir,$(1)), its $$$$(wc -l < $(call handoff_dir,$(1))/manifest.txt) files listed with SHA-256 sums in manifest.txt"

handoff-$(1)-source: views-$(1)
	@test "$(abspath $(call handoff_dir,$(1)))" != "$(abspath $(call view_dir,$(1)))" \
	  || { echo "handoff: the hand-off folder must not be the views' folder"; exit 1; }
	@mkdir -p $(call handoff_dir,$(1))
	@rm -rf $(call handoff_dir,$(1))/power $(call handoff_dir,$(1))/readback
	@rm -f $(addprefix $(call handoff_dir,$(1))/,$(VIEW_NAMES) source.txt power.log readback.log manifest.txt)
	@python3 flow/handoff_run.py --run $(VIEW_SIGNOFF_DIR_$(1)) --gds $(call view_dir,$(1))/$(DESIGN_NAME).gds --design $(DESIGN_NAME) \
	  --layout-gds $(call view_layout,$(1)).gds --layout-def $(call view_layout,$(1)).def --out $(call handoff_dir,$(1))/source.txt

handoff-$(1)-views: handoff-$(1)-source
	@cp $(call view_files,$(1)) $(call handoff_dir,$(1))/
	@echo "handoff: copied $(words $(VIEW_NAMES)) views from $(call view_dir,$(1))"

handoff-$(1)-power: handoff-$(1)-views
	@$$(OPENROAD) -python flow/handoff_power.py --run $(VIEW_SIGNOFF_DIR_$(1)) --config $(HANDOFF_CONFIG_$(1)) \
	  --out $(call handoff_dir,$(1))/power > $(call handoff_dir,$(1))/power.log 2>&1 \
	  || { grep -h "FAIL" $(call handoff_dir,$(1))/power.log; tail -5 $(call handoff_dir,$(1))/power.log; exit 1; }
	@grep -h "^handoff power:" $(call handoff_dir,$(1))/power.log

handoff-$(1)-readback: handoff-$(1)-views
	@set -o pipefail; python3 flow/handoff_readback.py --views $(call handoff_dir,$(1)) --run $(VIEW_SIGNOFF_DIR_$(1)) \
	  --design $(DESIGN_NAME) --modes $(VIEW_MODES) --tech-lef $$(TECH_LEF) --driver-libs '$$(HANDOFF_DRIVER_LIBS)' --tolerance $$(HANDOFF_TOLERANCE) \
	  --openroad $$(OPENROAD) --threads $$(THREADS) --work $(call handoff_dir,$(1))/readback | tee $(call handoff_dir,$(1))/readback.log
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set))))
