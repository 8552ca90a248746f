# Final views of the ECO's layout

set ::clock_tree_built 1
source flow/setup_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set final $flow_dir/eco1_final
file mkdir $final

# Write the layout and the netlist before extraction, which drops the router's patches
save_stage eco1_final
write_verilog -remove_cells $::env(FILL_CELLS) $final/$design.v
puts "eco1_final: netlist $final/$design.v"

# Extract before the reports
source flow/extract.tcl
extract_corners $final $design
report_scenes eco1_final
with_output_to_variable setup_text {report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} -digits 3}
with_output_to_variable hold_text {report_checks -path_delay min -scene fast -group_path_count 10 -digits 3}
with_output_to_variable shift_text {report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3}
set report [open $final/timing.rpt w]
puts $report $setup_text
puts $report $hold_text
puts $report $shift_text
close $report
report_clock_tree eco1_final $final/clock.rpt

# Report the paths into the changed registers at the slow and fast corners
set targets [get_pins -hierarchical u_freq_deint.position*/D]
with_output_to_variable text {report_checks -path_delay max -scene slow -to $targets -group_path_count 3 -digits 3}
with_output_to_variable hold_text {report_checks -path_delay min -scene fast -to $targets -group_path_count 3 -digits 3}
set report [open $final/changed_paths.rpt w]
puts $report $text
puts $report $hold_text
close $report
puts "eco1_final: paths into the changed registers in $final/changed_paths.rpt"
