# Floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cells and macros of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The main block's outline was fixed at RTL freeze (DIE_AREA and CORE_AREA). A derivative without them
# derives its outline from the netlist: the core that gives CORE_UTILIZATION, inside a die of
# CORE_ASPECT_RATIO (width over height) with the margins of CORE_MARGINS (west, south, east, north).
# The die's height is rounded up to a multiple of the row height and the site width, and the core is
# snapped to sites and rows inside the margins.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
} else {
  lassign $::env(CORE_MARGINS) west south east north
  set ratio $::env(CORE_ASPECT_RATIO)
  set site_width 0.48
  set row_height 3.78
  set needed [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set b [expr {$ratio * ($south + $north) + $west + $east}]
  set c [expr {($west + $east) * ($south + $north) - $needed}]
  set height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set grid 3.36
  set die_height [expr {ceil($height / $grid - 1e-9) * $grid}]
  set die_width [expr {round($ratio * $die_height / $site_width) * $site_width}]
  set core_x0 [expr {ceil($west / $site_width - 1e-9) * $site_width}]
  set core_x1 [expr {floor(($die_width - $east) / $site_width + 1e-9) * $site_width}]
  set core_y0 [expr {ceil($south / $row_height - 1e-9) * $row_height}]
  set core_y1 [expr {$core_y0 + floor(($die_height - $north - $core_y0) / $row_height + 1e-9) * $row_height}]
  set die_area [lmap value [list 0 0 $die_width $die_height] {format %.2f $value}]
  set core_area [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.2f $value}]
  puts [format "floorplan: outline derived for %.2f%% of a core of %.0f um2, die %.2f um high before rounding" \
    $::env(CORE_UTILIZATION) $needed $height]
}

# Place the outline
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area

# Report the outline and the utilization that the netlist gives in it
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: %d standard cells and %d macros in the synthesized netlist" $cell_count $macro_count]
puts [format "floorplan: die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: die area %.0f um2, core area %.0f um2" [expr {$die_width * $die_height}] [expr {$core_width * $core_height}]]
puts [format "floorplan: utilization %.2f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the netlist's figures for the floorplan check
file mkdir $flow_dir/floorplan
set figures [open $flow_dir/floorplan/figures.tcl w]
puts $figures [list set netlist_cell_area $cell_area]
puts $figures [list set netlist_macro_area $macro_area]
close $figures

# Make tracks on the cells' grid for the signal layers
set site_width 0.48
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/pdn.tcl

# Stop on a supply shape or pin that the grid does not reach
check_power_grid -net VDD
check_power_grid -net VSS

save_stage floorplan
