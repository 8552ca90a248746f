# Repair timing after ECO 3

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source $::env(NOISE_HOOKS)
set eco_stage eco3_repair
set eco_added $::env(FLOW_DIR)/eco3_patch/added.txt
set eco_fill_prefix ECO3_REPAIR_FILL_
set eco_repair_settings {keep_noise_cures}
source flow/eco_repair.tcl
