# Decoupling cell capacitance

DECAP_DIR ?= build/decap
NGSPICE ?= ngspice
DECAP_CELLS ?= sg13g2_decap_8 sg13g2_decap_4
DECAP_NETLIST ?= $(KIT_REF)/sg13g2_stdcell/spice/sg13g2_stdcell.spice
DECAP_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib
DECAP_OSDI ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/osdi/,psp103.osdi psp103_nqs.osdi)
# The corner file includes the device models beside it, so those are stamped too
DECAP_MODEL_FILES = $(DECAP_MODELS) $(addprefix $(dir $(DECAP_MODELS)),sg13g2_moslv_mod.lib sg13g2_moslv_parm.lib)
DECAP_SETTINGS = DECAP_CELLS DECAP_NETLIST DECAP_MODELS DECAP_OSDI NGSPICE

.PHONY: decap-capacitance
decap-capacitance: $(DECAP_DIR)/capacitance.tsv

$(DECAP_DIR)/inputs.sha: FORCE
	$(call refresh_stamp,flow/decap_capacitance.py $(DECAP_NETLIST) $(DECAP_MODEL_FILES) $(DECAP_OSDI),$(DECAP_SETTINGS))

$(DECAP_DIR)/capacitance.tsv: $(DECAP_DIR)/inputs.sha
	@set -o pipefail; python3 flow/decap_capacitance.py --out $(DECAP_DIR) --cells $(DECAP_CELLS) --netlist $(DECAP_NETLIST) \
	  --models $(DECAP_MODELS) --osdi $(DECAP_OSDI) --ngspice $(NGSPICE) | tee $(DECAP_DIR)/run.log
