# Final views of ECO 2's layout

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set final $flow_dir/eco2_final
file mkdir $final

# Write the layout and the netlist before extraction, which drops the router's patches
save_stage eco2_final
write_verilog -remove_cells $::env(FILL_CELLS) $final/$design.v
puts "eco2_final: netlist $final/$design.v"

# Extract before the reports
source flow/extract.tcl
extract_corners $final $design
report_scenes eco2_final
set report [open $final/timing.rpt w]
foreach {kind scene count} {max slow 10 min fast 10 min shift_fast 5} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -group_path_count $count -digits 3}
  puts $report $text
}
close $report
report_clock_tree eco2_final $final/clock.rpt

# Report the clock entry's slews and the reset tree's recovery and removal at both corners
set sta_recovery_removal_checks_enabled 1
set report [open $final/reset_clock.rpt w]
foreach pin {clkbuf_0_clk/A macro_clock_root/A} {
  with_output_to_variable text {report_slews -scene slow -digits 4 [get_pins $pin]}
  puts $report [string trim $text]
}
set reset_pins [get_pins -hierarchical */RESET_B]
foreach {kind scene} {max slow min slow max fast min fast} {
  foreach path [find_timing_paths -path_delay $kind -scene $scene -to $reset_pins -group_path_count 3 -sort_by_slack] {
    set line [format "%s %s %s to %s slack %.3f ns" [expr {$kind eq "max" ? "recovery" : "removal"}] $scene \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    puts $report $line
    puts "eco2_final: $line"
  }
}
foreach {kind scene} {max slow min fast} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -through [get_pins -of_objects \
    [get_nets u_clk_reset_sync.second_stage] -filter "direction == input"] -to $reset_pins -format full_clock_expanded -digits 3}
  puts $report $text
}
close $report
puts "eco2_final: clock entry and reset paths in $final/reset_clock.rpt"
