# Clock branch balancing

# Return the nets of a clock tree below a net, through buffers and inverters but not through clock gates
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

# Remove a buffer and join its loads to its input net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Return the net that a branch's head drives: a port or a buffer's output
proc head_net {head} {
  lassign $head kind name
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  [[$block findInst $name] findITerm X] getNet
}

# Pad a branch right behind its head, one cell at a time, with whichever cell brings the mean latency
# of its sinks nearest the aim at the slow corner, while that gets nearer. Return the latency and the
# number of pads.
proc pad_branch {head clock kind aim prefix} {
  set block [ord::get_db_block]
  set latency [sink_mean $clock slow $kind]
  set pads 0
  while {$latency < $aim} {
    set best {}
    foreach cell $::env(CTS_PAD_CELLS) {
      set pad [insert_buffer -buffer_cell $cell -net [[head_net $head] getName] -buffer_name $prefix -net_name $prefix]
      rule_trunk
      estimate_parasitics -placement
      set trial [sink_mean $clock slow $kind]
      bypass_buffer [$block findInst [get_full_name $pad]]
      if {![llength $best] || abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $cell $trial]
      }
    }
    lassign $best cell trial
    if {abs($trial - $aim) >= abs($latency - $aim)} break
    insert_buffer -buffer_cell $cell -net [[head_net $head] getName] -buffer_name $prefix -net_name $prefix
    rule_trunk
    estimate_parasitics -placement
    set latency [sink_mean $clock slow $kind]
    incr pads
  }
  list $latency $pads
}

# Delay the register port's clock to the main clock's mean latency, because the tester drives both
# clocks in phase in scan shift and paths cross between them there. A strong buffer drives the tree's
# root net, and the pads go ahead of it.
set main_mean [sink_mean clk slow register]
insert_buffer -buffer_cell $::env(CTS_PORT_DRIVER) -net [[head_net {port cfg_clk}] getName] \
  -buffer_name cfg_clk_driver -net_name cfg_clk_driver
rule_trunk
estimate_parasitics -placement
lassign [pad_branch {port cfg_clk} cfg_clk register $main_mean cfg_clk_pad] port_mean pads
puts [format "cts: cfg_clk at %.3f ns after %d pads, against %.3f ns for clk (slow)" $port_mean $pads $main_mean]

# Start a branch of its own at the clock port, beside the registers' tree, and gather the macro clock
# pins on it. Behind an entry buffer at the pin, the branch starts at the buffer's output.
set clock_head {port clk}
if {[[ord::get_db_block] findInst clk_entry_buffer] ne "NULL"} {
  set clock_head {inst clk_entry_buffer}
}
set port_net [head_net $clock_head]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PORT_DRIVER)] macro_clock_root]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
set first_load [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
$root setLocation {*}[[$first_load getInst] getLocation]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm X] connect $macro_net
foreach {macro net} $macro_clocks {
  [$macro findITerm A_CLK] connect $macro_net
}
global_connect

# Balance the macros among themselves on that branch, leaving the registers' tree as it is
estimate_parasitics -placement
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  {*}$::env(CTS_MACRO_TOOL_ARGS)
rule_trunk
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Pad the branch until the macros sit the offset ahead of the registers' mean at the slow corner
set register_mean [sink_mean clk slow register]
set aim [expr {$register_mean - $::env(MACRO_CLOCK_OFFSET)}]
set built [sink_mean clk slow macro]
lassign [pad_branch {inst macro_clock_root} clk macro $aim macro_clock_pad] macro_mean pads
puts [format "cts: macro clock pins at %.3f ns (built at %.3f, %d pads), aimed at %.3f, registers at %.3f (slow)" \
  $macro_mean $built $pads $aim $register_mean]
if {$macro_mean > $aim + 0.1} {
  puts "cts: WARNING the macro branch lands later than its aim"
}

# Keep repairs off the branch
foreach net [tree_nets [head_net {inst macro_clock_root}]] {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set_dont_touch [get_cells [[$driver getInst] getName]]
}
