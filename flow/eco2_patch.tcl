# Clock entry buffers and a planned reset tree

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/reports.tcl
source flow/eco1_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $flow_dir/eco2_patch
file mkdir $stage
set added {}
set changed_nets [dict create]

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scene $scene -digits 4 [get_pins $pin]}
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco2_patch: no slew at $pin: $text"
  }
  expr {max($rise, $fall)}
}

# Move a pin to another net, or off its net, past a dont-touch mark on its cell
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
}

# Add a buffer whose input takes over the driver's net and whose output drives the named loads
proc insert_driver {name master_name net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach load $loads {
    reconnect $load $output
  }
  reconnect [$inst findITerm A] $net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_means {} {
  set means {}
  foreach clock {clk cfg_clk} {
    foreach corner {slow fast} {
      dict set means $clock $corner [sink_mean $clock $corner register]
    }
  }
  return $means
}

# Measure the main clock's pin net as extracted on ECO 1's layout
set input_dir $flow_dir/$::env(FLOW_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $input_dir/${design}_$corner.spef
}
set pin_net [[$block findBTerm clk] getNet]
set pin_loads {}
foreach iterm [$pin_net getITerms] {
  lappend pin_loads $iterm
}
set pin_load_names [lmap iterm $pin_loads {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
set slews_before [lmap name $pin_load_names {pin_slew $name slow}]
puts "eco2_patch: clk pin net drives [join $pin_load_names {, }], slow slews [join $slews_before {, }] ns"

# Size the entry buffer as the driver of that extracted net. It takes the smallest buffer whose slew at
# both loads is at least 10% below today's, so that the new stub to the pin cannot make it worse.
set entry_master ""
foreach candidate $::env(ECO2_ENTRY_BUFFERS) {
  set_driving_cell -lib_cell $candidate -pin X [get_ports clk]
  set slews [lmap name $pin_load_names {pin_slew $name slow}]
  puts "eco2_patch: $candidate driving the pin net gives slow slews [join $slews {, }] ns"
  set fits 1
  foreach slew $slews before $slews_before {
    if {$slew > 0.9 * $before} {
      set fits 0
    }
  }
  if {$fits && $entry_master eq ""} {
    set entry_master $candidate
  }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
if {$entry_master eq ""} {
  error "eco2_patch: no buffer of $::env(ECO2_ENTRY_BUFFERS) drives the clk pin net faster than the port does"
}

# Find the timed inputs whose pin nets carry more than the set capacitance, as extracted. A timing view
# lumps such a net into the pin's capacitance, which the driver outside then sees without the wire's
# resistance, so the view's input delay runs late by tens of picoseconds.
set long_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk cfg_clk}} continue
  set path [lindex [find_timing_paths -path_delay max -scene slow -from $port] 0]
  if {$path eq "" || [get_property $path startpoint_clock] eq ""} continue
  with_output_to_variable text {report_net -scene slow -digits 4 [get_nets -of_objects $port]}
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]} {
    error "eco2_patch: no capacitance for the net of $name: $text"
  }
  if {$capacitance > $::env(ECO2_PORT_NET_CAP)} {
    lappend long_inputs [list $name $capacitance]
  }
}
puts "eco2_patch: inputs with pin nets over $::env(ECO2_PORT_NET_CAP) pF: [join $long_inputs {, }]"

# Insert the entry buffer in the first row beside the clk pin, ahead of both loads
estimate_parasitics -placement
set means_before [clock_means]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set entry [insert_driver clk_entry_buffer $entry_master $pin_net $pin_loads [$pin_box xMin] [$core yMin]]
lappend added [$entry getName]
dict set changed_nets [$pin_net getName] 1
dict set changed_nets clk_entry_buffer_net 1
estimate_parasitics -placement
set means_entry [clock_means]
set added_delay [dict create]
foreach corner {slow fast} {
  dict set added_delay $corner [expr {[dict get $means_entry clk $corner] - [dict get $means_before clk $corner]}]
}
puts [format "eco2_patch: %s entry buffer adds %.3f ns at slow and %.3f ns at fast to clk" $entry_master \
  [dict get $added_delay slow] [dict get $added_delay fast]]

# Give cfg_clk the same delay ahead of its driver, choosing the cell that matches best at the slow corner
set cfg_driver ""
foreach inst [$block getInsts] {
  if {[string match cfg_clk_driver* [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
    set clock_loads [llength [[[$inst findITerm X] getNet] getITerms]]
    if {$clock_loads > 2} {
      lappend cfg_driver $inst
    }
  }
}
if {[llength $cfg_driver] != 1} {
  error "eco2_patch: expected one cfg_clk driver, found [llength $cfg_driver]"
}
set cfg_input [[$cfg_driver findITerm A] getNet]
lassign [$cfg_driver getLocation] cfg_x cfg_y
set balance [insert_driver cfg_clk_entry_buffer [lindex $::env(ECO2_BALANCE_CELLS) 0] $cfg_input \
  [list [$cfg_driver findITerm A]] $cfg_x $cfg_y]
set best ""
foreach candidate $::env(ECO2_BALANCE_CELLS) {
  $balance swapMaster [[ord::get_db] findMaster $candidate]
  estimate_parasitics -placement
  set delay [expr {[sink_mean cfg_clk slow register] - [dict get $means_before cfg_clk slow]}]
  set fast_delay [expr {[sink_mean cfg_clk fast register] - [dict get $means_before cfg_clk fast]}]
  set error [expr {abs($delay - [dict get $added_delay slow])}]
  puts [format "eco2_patch: %s ahead of %s adds %.3f ns at slow and %.3f ns at fast to cfg_clk" $candidate \
    [$cfg_driver getName] $delay $fast_delay]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $candidate $error]
  }
}
$balance swapMaster [[ord::get_db] findMaster [lindex $best 0]]
lappend added [$balance getName]
dict set changed_nets [$cfg_input getName] 1
dict set changed_nets cfg_clk_entry_buffer_net 1
puts "eco2_patch: cfg_clk balanced by [lindex $best 0]"

# Give each of those inputs a buffer at its pin, ahead of the whole present pin net
foreach input $long_inputs {
  set bterm [$block findBTerm [lindex $input 0]]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] {}} [lindex $input 0]]_entry_buffer
  set loads [$net getITerms]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  set buffer [insert_driver $name $::env(ECO2_PORT_BUFFER) $net $loads $x $y]
  lappend added $name
  dict set changed_nets [$net getName] 1
  dict set changed_nets ${name}_net 1
}

# Trace the reset from the synchronizer's output through every buffer and inverter to its loads
set sync_mux {}
foreach iterm [[$block findNet u_clk_reset_sync.second_stage] getITerms] {
  if {[regexp {^sg13g2_mux2_} [[[$iterm getInst] getMaster] getName]]} {
    lappend sync_mux [$iterm getInst]
  }
}
if {[llength $sync_mux] != 1} {
  error "eco2_patch: expected one bypass mux behind u_clk_reset_sync, found [llength $sync_mux]"
}
set reset_root [[$sync_mux findITerm X] getNet]
set old_buffers {}
set reset_loads {}
set pending [list [list $reset_root 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net level
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      error "eco2_patch: inverter [$inst getName] in the reset tree; the rebuild keeps buffers only"
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend old_buffers [list [$inst getName] $master [expr {$level + 1}] [$net getName]]
      lappend pending [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend reset_loads [list $iterm $x $y]
    }
  }
}
set file [open $stage/reset_removed.txt w]
foreach buffer $old_buffers {
  puts $file [join $buffer " "]
}
close $file
puts "eco2_patch: reset of [$reset_root getName] reaches [llength $reset_loads] loads through [llength $old_buffers] buffers,\
  [tcl::mathfunc::max {*}[lmap buffer $old_buffers {lindex $buffer 2}]] deep"

# Remove the old buffers and their nets
set removed {}
set removed_nets {}
foreach buffer $old_buffers {
  set inst [$block findInst [lindex $buffer 0]]
  set output [[$inst findITerm X] getNet]
  lappend removed_nets [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend removed [lindex $buffer 0]
}
foreach load $reset_loads {
  reconnect [lindex $load 0] NULL
}

# Sort the loads into the floorplan's regions, from the line macros' columns and rows
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst u_time_deint.u_line_ram$name.u_macro] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [macro_box 0] column1_x row1_y column1_x_max row1_y_max
lassign [macro_box 1] - row2_y - row2_y_max
lassign [macro_box 2] - row3_y - row3_y_max
lassign [macro_box 3] column2_x - column2_x_max -
lassign [macro_box 6] column3_x - column3_x_max -
set row_split1 [expr {($row1_y_max + $row2_y) / 2}]
set row_split2 [expr {($row2_y_max + $row3_y) / 2}]
proc region {x y} {
  global column1_x column1_x_max column2_x column2_x_max column3_x column3_x_max row1_y row_split1 row_split2
  if {$x >= $column3_x_max} { return east }
  if {$y < $row1_y} { return south }
  if {$x < $column1_x} { return west }
  if {$x >= $column1_x_max && $x < $column2_x} {
    if {$y < $row_split1} { return spine_row1 }
    if {$y < $row_split2} { return spine_row2 }
    return spine_row3
  }
  if {$x >= $column2_x_max && $x < $column3_x} { return channel }
  error "eco2_patch: reset load at ([micron $x], [micron $y]) um lies in no region"
}
set regions [dict create]
foreach load $reset_loads {
  dict lappend regions [region [lindex $load 1] [lindex $load 2]] $load
}

# Split a set of points into the fewest groups of at most the fanout, by halving along the longer side
proc partition {points fanout} {
  set count [llength $points]
  if {$count <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set left_groups [expr {$groups / 2}]
  set left [expr {int(round(double($count) * $left_groups / $groups))}]
  set left [expr {min($fanout * $left_groups, max($count - $fanout * ($groups - $left_groups), $left))}]
  concat [partition [lrange $sorted 0 $left-1] $fanout] [partition [lrange $sorted $left end] $fanout]
}

# Create a buffer at the centre of its loads and join them to it
proc add_reset_buffer {name master loads} {
  global added changed_nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    reconnect [lindex $load 0] $net
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $name
  dict set changed_nets ${name}_net 1
  list [$inst findITerm A] $x $y
}

# Point at a distance along the path from the trunk to a branch, first along the trunk's row, then
# up or down the branch's column
proc path_point {x0 y0 x1 y1 distance} {
  set run_x [expr {abs($x1 - $x0)}]
  if {$distance <= $run_x} {
    return [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}] $y0]
  }
  list $x1 [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $run_x)}]
}

# Build each region's branch from its loads upwards, at most the fanout on every buffer. A region
# with more loads than three levels reach gets a branch for each part.
lassign $::env(ECO2_RESET_BUFFERS) leaf_master local_master branch_master run_master trunk_master
set fanout $::env(ECO2_RESET_FANOUT)
set span [expr {$::env(ECO2_RESET_SPAN) * $dbu}]
lassign [$sync_mux getLocation] trunk_x trunk_y
set tree_file [open $stage/reset_tree.txt w]
set feeds {}
foreach region_name [lsort [dict keys $regions]] {
  set parts [partition [dict get $regions $region_name] [expr {$fanout ** 3}]]
  set part_index 0
  foreach part $parts {
    set name $region_name
    if {[llength $parts] > 1} {
      append name _[incr part_index]
    }
    set nodes $part
    set level 0
    while {[llength $nodes] > $fanout} {
      incr level
      set master [expr {$level == 1 ? $leaf_master : $local_master}]
      set next {}
      set index 0
      foreach group [partition $nodes $fanout] {
        set buffer reset_${name}_$level\_$index
        lappend next [add_reset_buffer $buffer $master $group]
        puts $tree_file "$buffer $master $name level $level loads [llength $group]"
        incr index
      }
      set nodes $next
    }
    set node [add_reset_buffer reset_${name}_branch $branch_master $nodes]
    puts $tree_file "reset_${name}_branch $branch_master $name branch loads [llength $nodes]"

    # Repeat the run from the trunk to the branch every span, as far as the depth allows
    lassign $node - branch_x branch_y
    set distance [expr {abs($branch_x - $trunk_x) + abs($branch_y - $trunk_y)}]
    set repeaters [expr {max(0, int(ceil(double($distance) / $span)) - 1)}]
    set repeaters [expr {min($repeaters, $::env(ECO2_RESET_DEPTH) - 3 - $level)}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      lassign [path_point $trunk_x $trunk_y $branch_x $branch_y [expr {$distance * $index / ($repeaters + 1)}]] x y
      set buffer reset_${name}_run_$index
      set node [add_reset_buffer $buffer $run_master [list $node]]
      [$block findInst $buffer] setLocation $x $y
      lset node 1 $x
      lset node 2 $y
      puts $tree_file "$buffer $run_master $name repeater loads 1"
    }
    set buffer reset_${name}_feed
    lappend feeds [add_reset_buffer $buffer $run_master [list $node]]
    [$block findInst $buffer] setLocation $trunk_x $trunk_y
    puts $tree_file "$buffer $run_master $name feed loads 1"
    puts [format "eco2_patch: %s has %d reset loads, %.0f um from the trunk, %d repeaters, %d buffers deep" \
      $name [llength $part] [micron $distance] $repeaters [expr {$level + $repeaters + 3}]]
  }
}
if {[llength $feeds] > $fanout} {
  error "eco2_patch: [llength $feeds] branches exceed the trunk's fanout of $fanout"
}

# Drive the branches' feeds from a trunk buffer beside the synchronizer
set trunk [add_reset_buffer reset_trunk $trunk_master $feeds]
[$block findInst reset_trunk] setLocation $trunk_x $trunk_y
reconnect [lindex $trunk 0] $reset_root
dict set changed_nets [$reset_root getName] 1
puts $tree_file "reset_trunk $trunk_master trunk loads [llength $feeds]"
close $tree_file

# Place the new cells in free sites near where they were put, with every other cell locked
set dropped [legalize_new_cells $added ECO2_FILL_]
puts "eco2_patch: [llength $added] cells added and placed, [llength $removed] removed, no other cell moved,\
  [llength $dropped] fill cells gave way"

foreach {file_name names} [list added.txt $added removed.txt $removed removed_nets.txt $removed_nets \
    changed_nets.txt [dict keys $changed_nets]] {
  set file [open $stage/$file_name w]
  puts $file [join $names \n]
  close $file
}
set file [open $stage/clock_entry.txt w]
puts $file "entry $entry_master slews_before $slews_before"
puts $file "balance [lindex $best 0]"
dict for {corner delay} $added_delay {
  puts $file "added_delay $corner $delay"
}
close $file

save_stage eco2_patch
