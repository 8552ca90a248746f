# Repair timing after ECO 2

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source $::env(ECO_HOOKS)
set eco_stage eco2_repair
set eco_added $::env(FLOW_DIR)/eco2_patch/added.txt
set eco_fill_prefix ECO2_REPAIR_FILL_
set eco_repair_settings {skip_noise_cures}
source flow/eco_repair.tcl
