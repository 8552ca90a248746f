# Final views of revision 2

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set finish $flow_dir/finish
file mkdir $finish

# Write the layout and the netlist before extraction, which drops the router's patches
save_stage finish
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(ECO4_DECAP_CELLS)] $finish/$design.v
puts "finish: netlist $finish/$design.v"

# Extract before the reports
source flow/extract.tcl
extract_corners $finish $design
report_scenes finish
set report [open $finish/timing.rpt w]
foreach {kind scene count} {max slow 10 min fast 10 max shift_slow 5 min shift_fast 5} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -group_path_count $count -fields {slew cap fanout} -digits 3}
  puts $report $text
}
close $report
report_clock_tree finish $finish/clock.rpt

# Report the reset tree's recovery and removal at both corners
set sta_recovery_removal_checks_enabled 1
set report [open $finish/reset.rpt w]
set reset_pins [get_pins -hierarchical */RESET_B]
foreach {kind scene} {max slow min slow max fast min fast} {
  foreach path [find_timing_paths -path_delay $kind -scene $scene -to $reset_pins -group_path_count 3 -sort_by_slack] {
    set line [format "%s %s %s to %s slack %.3f ns" [expr {$kind eq "max" ? "recovery" : "removal"}] $scene \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    puts $report $line
    puts "finish: $line"
  }
}
close $report

# Report the read path from each delay-line macro at the slow corner
source flow/path_tables.tcl
set report [open $finish/read_paths.rpt w]
set line_rams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist" ? [$inst getName] : [continue]}
}]]
set capture [get_pins -hierarchical u_time_deint.u_read_select.captured_data*/D]
set read_paths [lmap macro $line_rams {
  lindex [find_timing_paths -path_delay max -scene slow -from [get_pins $macro/A_CLK] -to $capture -group_path_count 1] 0
}]
path_table "Read path at the slow corner, worst bit of each macro" $read_paths
close $report
puts "finish: read paths in $finish/read_paths.rpt"

# Report the wire by layer and the cells by kind
with_output_to_variable text {report_wire_length -summary}
set report [open $finish/wire.rpt w]
puts $report $text
close $report
set counts [dict create logic 0 decap 0 fill 0 macro 0]
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {$name in $::env(ECO4_DECAP_CELLS)} {
    dict incr counts decap
  } elseif {$name in $::env(FILL_CELLS)} {
    dict incr counts fill
  } else {
    dict incr counts logic
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "finish: %d cells without decap and fill (%.0f um2), %d decap, %d fill, %d macros, utilization %.2f%% without decap and fill" \
  [dict get $counts logic] [expr {$logic_area / $dbu / $dbu}] [dict get $counts decap] [dict get $counts fill] [dict get $counts macro] \
  [expr {100.0 * ($logic_area + $macro_area) / (double([$core dx]) * [$core dy])}]]
