# Repair trial with the noise cures on

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
set eco_stage eco3_trial
set eco_added $::env(FLOW_DIR)/$::env(ECO3_TRIAL_ADDED)
set eco_fill_prefix ECO3_TRIAL_FILL_
source $::env(NOISE_HOOKS)
set eco_repair_settings {keep_noise_cures}
source flow/eco_repair.tcl

# Extract the repaired layout for the reset-tree check
set trial $flow_dir/eco3_trial
extract_corners $trial $design
foreach {corner view} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  file copy -force $trial/${design}_$corner.spef $trial/$view.spef
}
