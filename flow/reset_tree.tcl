# Planned reset tree behind u_clk_reset_sync

# Find the bypass mux behind u_clk_reset_sync, through any buffers that repair put in
proc reset_mux {} {
  set block [ord::get_db_block]
  set mux {}
  set pending [list [$block findNet u_clk_reset_sync.second_stage]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_mux2_} $master]} {
        lappend mux [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} $master]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $mux] != 1} {
    error "reset_tree: expected one bypass mux behind u_clk_reset_sync, found [llength $mux]"
  }
  return $mux
}

# Trace the reset from a net through buffers, and return the buffers and the loads behind them
proc reset_fanout {root} {
  set buffers {}
  set loads {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_inv_} $master]} {
        error "reset_tree: inverter [$inst getName] in the reset net; the tree keeps buffers only"
      }
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $buffers $loads
}

# Move the synchronizer, the bypass mux and the buffers between them to the middle of the reset loads,
# which halves the reach of the tree from the southwest corner. Legalizing puts them in free sites.
proc move_reset_sync {} {
  set block [ord::get_db_block]
  set mux [reset_mux]
  lassign [reset_fanout [[$mux findITerm X] getNet]] buffers loads
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [reset_fanout [$block findNet u_clk_reset_sync.second_stage]] between
  set moved [list $mux {*}[lsearch -all -inline -not -exact $between $mux]]
  foreach name {u_clk_reset_sync.first_stage u_clk_reset_sync.second_stage} {
    foreach inst [$block getInsts] {
      if {[string match "$name*" [$inst getName]]} {
        lappend moved $inst
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "reset_tree: %d cells of the synchronizer moved to the middle of %d loads at %.0f %.0f um" \
    [llength $moved] [llength $loads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Rebuild the reset of the clk domain from the placed loads: trace it from the synchronizer's bypass mux
# through the buffers that synthesis and repair put in, take those out, and let the tree builder spread
# the mux's output over the loads, at most RESET_TREE_FANOUT a buffer, with the buffers of
# RESET_TREE_BUFFERS. The tree's cells are then kept from the repairs, which would size them down and
# chain them, while the repairs may still buffer its nets. Write the tree to reset_tree.txt in the
# stage's folder.
proc build_reset_tree {folder} {
  set block [ord::get_db_block]
  set mux [reset_mux]
  set root [[$mux findITerm X] getNet]
  lassign [reset_fanout $root] old loads
  foreach inst $old {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }
  puts "reset_tree: [llength $loads] reset loads behind [$mux getName], [llength $old] buffers taken out"

  # Build the tree
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets [$root getName] -sink_clustering_size $::env(RESET_TREE_FANOUT) -apply_ndr full \
    -buf_list $::env(RESET_TREE_BUFFERS) -root_buf [lindex $::env(RESET_TREE_BUFFERS) end]

  # List the tree level by level, keep its cells and mark its nets as signals
  set file [open $folder/reset_tree.txt w]
  set cells 0
  set depth 0
  set widest 0
  set level_nets [list $root]
  while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
      $net setSigType SIGNAL
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          incr cells
          puts $file "[$inst getName] [[$inst getMaster] getName] level [expr {$depth + 1}]"
          lappend next [[$inst findITerm X] getNet]
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    if {[llength $next]} {
      incr depth
    }
    set level_nets $next
  }
  close $file
  puts "reset_tree: $cells buffers, $depth deep, at most $widest loads a buffer"
  return $depth
}
