# Recovery, removal and the clock entry at one corner

set_thread_count $::env(THREADS)
set corner $::env(RESET_TIMING_CORNER)
set label "reset timing $corner"
source flow/signoff_session.tcl
load_signoff_session $label $corner $::env(RESET_TIMING_NETLIST) $::env(RESET_TIMING_SPEF) $::env(SDC_FILE)

# Find the worst recovery and removal paths from the synchronizers' clocks, leaving out the reset ports'
# bounds, which have no clock
set report [open $::env(RESET_TIMING_REPORT) w]
puts $report "Recovery and removal, functional mode, $corner corner, [file tail $::env(RESET_TIMING_SPEF)]\n"
puts $report [format "%-9s %-4s %-10s %-45s %s" Check Rank "Slack (ns)" Startpoint Endpoint]
set reset_pins [get_pins -hierarchical */RESET_B]
set end_pins {}
foreach {check kind} {recovery max removal min} {
  set paths [lrange [find_timing_paths -path_delay $kind -from [all_clocks] -to $reset_pins -group_path_count 3 \
    -sort_by_slack] 0 2]
  if {[llength $paths] < 3} {
    puts "$label: FAIL, only [llength $paths] $check paths found"
    exit 1
  }
  set rank 0
  foreach path $paths {
    incr rank
    set start [get_full_name [get_property $path startpoint]]
    set end_pin [get_property $path endpoint]
    set slack [format %.4f [get_property $path slack]]
    puts $report [format "%-9s %-4s %-10s %-45s %s" $check $rank $slack $start [get_full_name $end_pin]]
    puts "$label: $check $rank slack $slack ns, $start to [get_full_name $end_pin]"
    lappend end_pins $kind $end_pin
  }
}

# Give the worst of each through the main clock's synchronizer, whose tree ECO 2 rebuilt
foreach {check kind} {recovery max removal min} {
  set path [lindex [find_timing_paths -path_delay $kind -from [get_cells u_clk_reset_sync.second_stage*] -to $reset_pins] 0]
  if {$path eq ""} {
    puts "$label: FAIL, no $check path from u_clk_reset_sync"
    exit 1
  }
  set end [get_full_name [get_property $path endpoint]]
  set slack [format %.4f [get_property $path slack]]
  puts $report [format "%-9s %-4s %-10s %-45s %s" $check clk $slack [get_full_name [get_property $path startpoint]] $end]
  puts "$label: $check clk slack $slack ns, u_clk_reset_sync to $end"
}
puts $report ""

# Report the slew at the two roots behind the clk pin
foreach pin {clkbuf_0_clk/A macro_clock_root/A} {
  set rise [get_property [get_pins $pin] slew_max_rise]
  set fall [get_property [get_pins $pin] slew_max_fall]
  puts $report [format "Slew at %s: rise %.4f ns, fall %.4f ns" $pin $rise $fall]
  puts [format "%s: slew at %s rise %.4f ns, fall %.4f ns" $label $pin $rise $fall]
}
puts $report ""

# Write each path in full
foreach {kind end_pin} $end_pins {
  with_output_to_variable text [list report_checks -path_delay $kind -from [all_clocks] -to $end_pin \
    -format full_clock_expanded -digits 4]
  puts $report $text
}
close $report
puts "$label: report $::env(RESET_TIMING_REPORT)"
