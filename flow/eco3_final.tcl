# Final views of ECO 3's layout

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/reports.tcl
set final $flow_dir/eco3_final
file mkdir $final

# Write the layout and the netlist before extraction, which drops the router's patches
save_stage eco3_final
write_verilog -remove_cells $::env(FILL_CELLS) $final/$design.v
puts "eco3_final: netlist $final/$design.v"

# Extract before the reports
source flow/extract.tcl
extract_corners $final $design
report_scenes eco3_final
set report [open $final/timing.rpt w]
foreach {kind scene count} {max slow 10 min fast 10 max shift_slow 5 min shift_fast 5} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -group_path_count $count -digits 3}
  puts $report $text
}
close $report
report_clock_tree eco3_final $final/clock.rpt

# Report the reset tree's recovery and removal at both corners
set sta_recovery_removal_checks_enabled 1
set report [open $final/reset.rpt w]
set reset_pins [get_pins -hierarchical */RESET_B]
foreach {kind scene} {max slow min slow max fast min fast} {
  foreach path [find_timing_paths -path_delay $kind -scene $scene -to $reset_pins -group_path_count 3 -sort_by_slack] {
    set line [format "%s %s %s to %s slack %.3f ns" [expr {$kind eq "max" ? "recovery" : "removal"}] $scene \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    puts $report $line
    puts "eco3_final: $line"
  }
}
close $report
