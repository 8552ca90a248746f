# Clock tree

source flow/setup_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]
file mkdir $flow_dir/cts

# Put a buffer between every switching port and the logic behind it, and keep the port nets as they
# are, so that later repairs buffer behind the port buffers and never take one away
buffer_ports
foreach port [get_ports -filter "direction == input || direction == output"] {
  set name [get_name $port]
  if {$name in {clk cfg_clk} || [string match {VDD*} $name] || [string match {VSS*} $name]} continue
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
if {[info exists ::env(PORT_NET_CAP)]} {
  source flow/pin_buffers.tcl
  buffer_long_input_pins
}
detailed_placement

# Take the SRAMs' clock pins off the clock, so that the tree balances the registers alone and the
# macros get a branch of their own afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins set aside"

# Route the trunk on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [string map {: -} $::env(CTS_TRUNK_LAYERS)]

# Give the trunk, every tree net that drives only tree cells, double width and spacing
create_ndr -name clock_trunk -width "$::env(CTS_TRUNK_LAYERS) *2" -spacing "$::env(CTS_TRUNK_LAYERS) *2"
proc rule_trunk {} {
  set trunk 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
    if {![llength $loads] || [llength [lsearch -all -inline -not -regexp $loads {^sg13g2_(buf|inv|dlygate)}]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
  return $trunk
}

# Build the tree. Clusters stay within the cells' fanout limit of 8.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none {*}$::env(CTS_TOOL_ARGS)
rule_trunk

# A derivative puts a strong buffer beside the clk pin ahead of the tree's root
if {[info exists ::env(CTS_ENTRY_BUFFER)]} {
  source flow/pin_buffers.tcl
  set entry [buffer_clock_entry $::env(CTS_ENTRY_BUFFER)]
  rule_trunk
  puts "cts: [$entry getName] ([[$entry getMaster] getName]) drives the clk pin net's loads"
}

# Time against the built tree, with port budgets taken from the registers' mean latency
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
estimate_parasitics -placement

# Balance the register port's clock with the main clock, and feed the macros ahead of the registers
source flow/clock_branches.tcl

# Repair setup, then hold in both modes. The SRAMs' address and data hold times are long, so their
# clock pins carry extra hold uncertainty during the repair only.
add_shift_mode
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set macro_clock_pins [get_pins [lmap {macro net} $macro_clocks {set _ [$macro getName]/A_CLK}]]
set sram_uncertainty [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
foreach mode {shift func} {
  set_mode $mode
  set_clock_uncertainty -hold $sram_uncertainty $macro_clock_pins
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach mode {shift func} {
  set_mode $mode
  unset_clock_uncertainty -hold $macro_clock_pins
}

# A derivative builds a planned reset tree for the clk domain from the loads where the repairs left
# them, since setup repair moves registers towards their other loads
if {[info exists ::env(RESET_TREE_FANOUT)]} {
  source flow/reset_tree.tcl
  build_reset_tree $flow_dir/cts
  foreach mode {func shift} {
    read_sdc -mode $mode [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
  }
}

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing and the tree
report_scenes cts
with_output_to_variable text {report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3}
with_output_to_variable hold_text {report_checks -path_delay min -scene fast -group_path_count 5 -digits 3}
set report [open $flow_dir/cts/timing.rpt w]
puts $report $text
puts $report $hold_text
close $report
report_clock_tree cts $flow_dir/cts/clock.rpt

# Count the trunk nets on the rule
set trunk [llength [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? $net : [continue]}}]]
puts "cts: $trunk trunk nets on the clock_trunk rule"

# Check that scan_en reaches its loads through a buffer tree
set scan_nets [tree_nets [[$block findBTerm scan_en] getNet]]
set widest [tcl::mathfunc::max {*}[lmap net $scan_nets {expr {[llength [$net getITerms]] - 1}}]]
puts "cts: scan_en spreads over [llength $scan_nets] nets, largest fanout $widest"

save_stage cts
