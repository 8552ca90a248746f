# Macro placement

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_PLACE_HALO)

# Find the instances of one macro below an instance path, in index order
proc find_macros {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$path.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "macros: no $master_name below $path"
  }
  return [lsort -dictionary $found]
}

# Measure a macro once turned a quarter turn, in microns
proc turned_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getHeight]) / $dbu}] [expr {double([$master getWidth]) / $dbu}]
}

# Place one macro with its lower left corner on the site grid and fix it
proc place_fixed {name x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-52s %-6s at %8.2f %8.2f to %8.2f %8.2f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  return $inst
}

# Place the delay-line macros in three columns of three around the spine. R90 puts the pin edge east and
# MXR90 is its mirror image with the pin edge west, so bit j of A_DOUT lies at one height in every column.
set line_rams [find_macros RM_IHPSG13_1P_2048x64_c2_bm_bist u_time_deint]
lassign [turned_size RM_IHPSG13_1P_2048x64_c2_bm_bist] line_width line_height
set row_pitch [expr {$line_height + $::env(MACRO_ROW_GAP)}]
set stack_height [expr {3 * $line_height + 2 * $::env(MACRO_ROW_GAP)}]
# The stack sits at MACRO_STACK_FRACTION of the height left over, 0 at the south edge and 1 at the north
set stack_fraction [expr {[info exists ::env(MACRO_STACK_FRACTION)] ? $::env(MACRO_STACK_FRACTION) : 0.6}]
set stack_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_height) * $stack_fraction}]

# Leave the west band for the input stage and the symbol buffer
lassign [turned_size RM_IHPSG13_1P_1024x16_c2_bm_bist] buffer_width buffer_height
set column1_x [expr {$core_x0 + $halo + $buffer_width + $::env(MACRO_WEST_LOGIC)}]
set spine_x0 [expr {$column1_x + $line_width}]
set column2_x [expr {$spine_x0 + $::env(MACRO_SPINE_WIDTH)}]
set channel_x0 [expr {$column2_x + $line_width}]
set column3_x [expr {$channel_x0 + $::env(MACRO_CHANNEL_WIDTH)}]
set east_band_x0 [expr {$column3_x + $line_width}]

set columns [list [list $column1_x R90] [list $column2_x MXR90] [list $column3_x MXR90]]
set index 0
foreach column $columns {
  lassign $column x orientation
  for {set row 0} {$row < 3} {incr row} {
    place_fixed [lindex $line_rams $index] $x [expr {$stack_y0 + $row * $row_pitch}] $orientation
    incr index
  }
}

# Keep cells out of the gaps between rows, which have macros on two sides
foreach column $columns {
  set x [lindex $column 0]
  for {set row 1} {$row < 3} {incr row} {
    set y [expr {$stack_y0 + $row * $row_pitch - $::env(MACRO_ROW_GAP)}]
    create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] \
      [expr {$x + $line_width + $halo}] [expr {$y + $::env(MACRO_ROW_GAP) + $halo}]]
  }
}

# Place the symbol buffer in the west band at the middle row, pins towards the spine
set middle_y [expr {$stack_y0 + $row_pitch + $line_height / 2.0}]
set symbol_buffer [find_macros RM_IHPSG13_1P_1024x16_c2_bm_bist u_freq_deint]
place_fixed $symbol_buffer [expr {$core_x0 + $halo}] [expr {$middle_y - $buffer_height / 2.0}] R90

# Stack the decoder chain's memories behind column 3, from the bottom of the delay-line stack upwards,
# turned with their pins east. MACRO_EAST_STACK gives another order and orientation (master, instance
# path and orientation for each, from the south), and MACRO_EAST_BASE = core starts it at the core's edge.
set x [expr {$east_band_x0 + 2 * $halo}]
set east_stack {
  RM_IHPSG13_1P_1024x16_c2_bm_bist u_carrier_order R90
  RM_IHPSG13_1P_512x16_c2_bm_bist u_rs_decoder R90
  RM_IHPSG13_1P_512x32_c2_bm_bist u_byte_deint R90
  RM_IHPSG13_1P_256x64_c2_bm_bist u_viterbi R90
}
if {[info exists ::env(MACRO_EAST_STACK)]} {
  set east_stack $::env(MACRO_EAST_STACK)
}
set y $stack_y0
if {[info exists ::env(MACRO_EAST_BASE)] && $::env(MACRO_EAST_BASE) eq "core"} {
  set y $core_y0
}
foreach {master path orientation} $east_stack {
  set inst [place_fixed [find_macros $master $path] $x $y $orientation]
  set y [expr {double([[$inst getBBox] yMax]) / $dbu + 2 * $halo}]
  if {double([[$inst getBBox] xMax]) / $dbu > $core_x1 - $halo || $y - 2 * $halo > $core_y1} {
    error "macros: [$inst getName] does not fit in the east band"
  }
}

# Remove rows under and beside the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep sinks within reach of the clock entry at the southwest corner
set step 100.0
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $step}]} {
  set x_far [expr {min($x + $step, $core_x1)}]
  set reach_sq [expr {$::env(SINK_REACH) ** 2 - ($x_far - $core_x0) ** 2}]
  set y_reach [expr {$reach_sq > 0 ? $core_y0 + sqrt($reach_sq) : $core_y0}]
  if {$y_reach < $core_y1} {
    create_blockage -region [list $x $y_reach $x_far $core_y1]
    puts [format "macros: sinks barred above %.0f um between x %.0f and %.0f um" $y_reach $x $x_far]
  }
}
