# Hand-off set

HANDOFF_DIR ?= build/handoff
HANDOFF_FILES = $(notdir $(VIEW_FILES))

# Port timing of the views may differ from the run's by 10 ps. With the clock and the long input nets
# buffered at their pins, inputs where the view gives more slack agree within 3 ps. Outputs differ by up
# to 9.2 ps at the slow corner (5.0 typical, 3.5 fast): a view's delay tables keep output loads of 2.3 and
# 39 fF, and the run's 12 fF load lies between them.
HANDOFF_TOLERANCE ?= 0.010

# Port drivers are timed with the platform's cell views, which sign-off reads. {corner} stands for the run's corner.
HANDOFF_DRIVER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_{corner}.lib

.PHONY: handoff handoff-source handoff-views handoff-power handoff-readback

handoff: check-tools handoff-power handoff-readback
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) source.txt power/*.txt power/*.csv power/grid/* readback.log > manifest.txt
	@echo "handoff: the set is in $(HANDOFF_DIR), listed with checksums in $(HANDOFF_DIR)/manifest.txt"

# The set rests on the last whole sign-off run in VIEW_SIGNOFF_DIR, which `make signoff` writes. That run must have
# judged the very layout of the views, so from a clean checkout run `make signoff` before `make handoff`.
handoff-source: views
	@test "$(abspath $(HANDOFF_DIR))" != "$(abspath $(VIEWS_DIR))" \
	  || { echo "handoff: HANDOFF_DIR must not be VIEWS_DIR"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_DIR)/power $(HANDOFF_DIR)/readback
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES) source.txt power.log readback.log manifest.txt)
	@python3 flow/handoff_run.py --run $(VIEW_SIGNOFF_DIR) --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --design $(DESIGN_NAME) \
	  --layout-gds $(FLOW_DIR)/$(VIEW_STAGE)/$(DESIGN_NAME).gds --layout-def $(FLOW_DIR)/$(VIEW_STAGE)/$(DESIGN_NAME).def \
	  --out $(HANDOFF_DIR)/source.txt

handoff-views: handoff-source
	@cp $(VIEW_FILES) $(HANDOFF_DIR)/
	@echo "handoff: copied $(words $(VIEW_FILES)) views from $(VIEWS_DIR)"

handoff-power: handoff-views
	@$(OPENROAD) -python flow/handoff_power.py --run $(VIEW_SIGNOFF_DIR) --out $(HANDOFF_DIR)/power \
	  > $(HANDOFF_DIR)/power.log 2>&1 || { grep -h "FAIL" $(HANDOFF_DIR)/power.log; tail -5 $(HANDOFF_DIR)/power.log; exit 1; }
	@grep -h "^handoff power:" $(HANDOFF_DIR)/power.log

handoff-readback: handoff-views
	@set -o pipefail; python3 flow/handoff_readback.py --views $(HANDOFF_DIR) --run $(VIEW_SIGNOFF_DIR) --design $(DESIGN_NAME) \
	  --tech-lef $(TECH_LEF) --driver-libs '$(HANDOFF_DRIVER_LIBS)' --tolerance $(HANDOFF_TOLERANCE) \
	  --openroad $(OPENROAD) --threads $(THREADS) --work $(HANDOFF_DIR)/readback | tee $(HANDOFF_DIR)/readback.log
