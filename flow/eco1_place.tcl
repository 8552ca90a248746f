# Place the new cells around the locked layout

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco1_procs.tcl
set block [ord::get_db_block]
set stage $flow_dir/eco1_place
file mkdir $stage

set file [open $flow_dir/eco1_patch/added.txt]
set added [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file

# Map the free area, which the fill cells cover, in square bins
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$::env(ECO1_PLACE_BIN) * $dbu}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set rows [expr {[$die yMax] / $bin + 1}]
set free [dict create]
set fill_pattern "^([join $::env(FILL_CELLS) |])$"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $fill_pattern [$master getName]]} {
    lassign [$inst getLocation] x y
    dict incr free "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# Find the square nearest the cone's start whose free area holds the new cells at the set density. The
# rows beside the changed registers are full, and a cone legalized there overflows the routing.
set cell_area 0
set sum_x 0
set sum_y 0
foreach name $added {
  set inst [$block findInst $name]
  set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set start_x [expr {$sum_x / [llength $added]}]
set start_y [expr {$sum_y / [llength $added]}]
set need [expr {$cell_area / $::env(ECO1_PLACE_DENSITY)}]
set span [expr {int(ceil(sqrt($need) / $bin))}]
set candidates {}
for {set column 0} {$column + $span <= $columns} {incr column} {
  for {set row 0} {$row + $span <= $rows} {incr row} {
    set center_x [expr {($column + $span / 2.0) * $bin}]
    set center_y [expr {($row + $span / 2.0) * $bin}]
    lappend candidates [list [expr {abs($center_x - $start_x) + abs($center_y - $start_y)}] $column $row]
  }
}
set best ""
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance column row
  set area 0
  for {set i $column} {$i < $column + $span} {incr i} {
    for {set j $row} {$j < $row + $span} {incr j} {
      if {[dict exists $free "$i $j"]} {
        set area [expr {$area + [dict get $free "$i $j"]}]
      }
    }
  }
  if {$area >= $need} {
    set best $candidate
    break
  }
}
if {$best eq ""} {
  error "eco1_place: no free square holds the new cells at density $::env(ECO1_PLACE_DENSITY)"
}
lassign $best distance column row
puts [format "eco1_place: square of %.0f um at (%.1f, %.1f) um, %.0f um from the start, for %.0f um2 of cells" \
  [expr {$span * $bin / $dbu}] [expr {$column * $bin / $dbu}] [expr {$row * $bin / $dbu}] [expr {$distance / $dbu}] \
  [expr {$cell_area / $dbu / $dbu}]]

# Spread the new cells evenly over the square, in columns by their x from the patch and by y in each
# column, so that connected cells stay near each other
set count [llength $added]
set per_column [expr {int(ceil(sqrt($count)))}]
set side [expr {$span * $bin}]
set by_x [lsort -integer -index 1 [lmap name $added {list $name [lindex [[$block findInst $name] getLocation] 0]}]]
set columns_used [expr {int(ceil(double($count) / $per_column))}]
for {set index 0} {$index < $columns_used} {incr index} {
  set column_cells [lrange $by_x [expr {$index * $per_column}] [expr {($index + 1) * $per_column - 1}]]
  set by_y [lsort -integer -index 1 [lmap cell $column_cells {list [lindex $cell 0] [lindex [[$block findInst [lindex $cell 0]] getLocation] 1]}]]
  set x [expr {$column * $bin + int(($index + 0.5) * $side / $columns_used)}]
  set place 0
  foreach cell $by_y {
    set y [expr {$row * $bin + int(($place + 0.5) * $side / [llength $by_y])}]
    [$block findInst [lindex $cell 0]] setLocation $x $y
    incr place
  }
}
set dropped [legalize_new_cells $added ECO1_FILL_]
puts "eco1_place: [llength $added] new cells placed, no other cell moved, [llength $dropped] fill cells gave way"
set file [open $stage/fill_removed.txt w]
puts $file [join $dropped \n]
close $file

save_stage eco1_place
