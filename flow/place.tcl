# Detailed placement

source flow/setup.tcl
set block [ord::get_db_block]

# A derivative moves the clk domain's reset synchronizer to the middle of its loads
if {[info exists ::env(RESET_TREE_FANOUT)]} {
  source flow/reset_tree.tcl
  move_reset_sync
}

# Buffer long and wide nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing and the two critical structures
estimate_parasitics -placement
source flow/report_paths.tcl

save_stage place
