# Reset tree of the main clock from strong buffers

source flow/reset_tree.tcl
set mux [reset_mux]
set root [[$mux findITerm X] getNet]
lassign [reset_fanout $root] old_buffers loads
set tree_removed {}
set tree_removed_nets {}

# Take out the old tree's buffers
foreach inst $old_buffers {
  set output [[$inst findITerm X] getNet]
  lappend tree_removed [$inst getName]
  lappend tree_removed_nets [$output getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  $output setDoNotTouch 0
  odb::dbNet_destroy $output
}
set loads [lmap load $loads {
  lassign [$load getAvgXY] found x y
  list $load $x $y
}]
puts "eco3_tree: [llength $tree_removed] buffers of the old tree taken out, [llength $loads] reset pins behind [$mux getName]"

# Run a trunk of strong buffers from the bypass mux to the middle of the loads, or beside it. The synchronizer and
# the mux stay, because both flops are sinks of a clock leaf and links of a scan chain.
set middle_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y

# Keep the tree's root out of the corridors, whose nets stay below the read buses
set clearance [expr {$::env(ECO3_CORRIDOR_CLEARANCE) / [micron 1]}]
foreach box [read_buses_corridors] {
  lassign $box x_min y_min x_max y_max
  if {$middle_x >= $x_min && $middle_x <= $x_max && $middle_y >= $y_min && $middle_y <= $y_max} {
    set middle_x [expr {$middle_x - $x_min < $x_max - $middle_x ? $x_min - $clearance : $x_max + $clearance}]
  }
}
set distance [expr {abs($middle_x - $mux_x) + abs($middle_y - $mux_y)}]
set span [expr {$::env(ECO3_TRUNK_SPAN) / [micron 1]}]
set trunk_count [expr {max(1, int(ceil(double($distance) / $span)))}]
set pins [lmap load $loads {lindex $load 0}]
set trunk {}
for {set index $trunk_count} {$index >= 0} {incr index -1} {
  if {$index == 0} {
    lassign [list $mux_x [expr {$mux_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]] x y
  } else {
    lassign [path_point $mux_x $mux_y $middle_x $middle_y [expr {$distance * $index / $trunk_count}]] x y
  }
  set inst [add_buffer eco3_reset_trunk_$index $::env(ECO3_TRUNK_BUFFER) $root $pins $x $y]
  set pins [list [$inst findITerm A]]
  set trunk [linsert $trunk 0 $inst]
}
set tree_root [[[lindex $trunk end] findITerm X] getNet]
puts [format "eco3_tree: trunk of %d buffers over %.0f um to %.0f %.0f um" [llength $trunk] [micron $distance] \
  [micron $middle_x] [micron $middle_y]]

# Spread the reset from the trunk's end with the tree builder
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$tree_root getName] -sink_clustering_size $::env(ECO3_TREE_FANOUT) -apply_ndr full \
  -buf_list $::env(ECO3_TREE_BUFFERS) -root_buf [lindex $::env(ECO3_TREE_BUFFERS) end]

# Note the tree level by level, hold its cells from the repairs, and mark its nets as signals
set tree_file [open $stage/reset_tree.txt w]
foreach inst $trunk {
  puts $tree_file "[$inst getName] [[$inst getMaster] getName] trunk"
}
set depth [llength $trunk]
set widest 0
set level_nets [list $tree_root]
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    $net setSigType SIGNAL
    dict set changed_nets [$net getName] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        lappend added [$inst getName]
        puts $tree_file "[$inst getName] [[$inst getMaster] getName] level [expr {$depth + 1}]"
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
close $tree_file
puts "eco3_tree: [llength $added] buffers from the mux, $depth deep, at most $widest loads a buffer"

# The trunk's runs get twice the width and spacing on the upper layers in the route step, which cuts
# their resistance and their coupling
set run_nets [lmap inst [lrange $trunk 0 end-1] {[[$inst findITerm X] getNet] getName}]
