# Scan shift hold at one corner

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set corner $::env(SHIFT_HOLD_CORNER)
set netlist $::env(SHIFT_HOLD_NETLIST)
set spef $::env(SHIFT_HOLD_SPEF)

source flow/signoff_session.tcl
load_signoff_session "shift hold $corner" $corner $netlist $spef $::env(SHIFT_SDC_FILE)

# Find the worst hold paths over both clocks
set paths [lrange [find_timing_paths -path_delay min -group_path_count 3 -sort_by_slack] 0 2]
if {[llength $paths] < 3} {
  puts "shift hold $corner: FAIL, only [llength $paths] hold paths found"
  exit 1
}

# Write the table. Read every path before the full reports, which free the found paths.
set report [open $::env(SHIFT_HOLD_REPORT) w]
puts $report "Scan shift hold, $corner corner, [file tail $spef]\n"
puts $report [format "%-4s %-10s %-5s %-60s %s" Rank "Slack (ns)" Scan Startpoint Endpoint]
set end_pins {}
set rank 0
foreach path $paths {
  incr rank
  set start [get_full_name [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set slack [format %.4f [get_property $path slack]]
  set scan [expr {[get_property $end_pin lib_pin_name] eq "SCD" ? "yes" : "no"}]
  puts $report [format "%-4s %-10s %-5s %-60s %s" $rank $slack $scan $start $end]
  puts "shift hold $corner: $rank slack $slack ns, $start to $end, scan input $scan"
  lappend end_pins $end_pin
}
puts $report ""

# Name the worst hold path of each crossing between the clocks, which the tester drives in phase
set crossings {
  "held address" {-from u_cfg_port.held_addr* -to clk}
  "write flag" {-from u_cfg_port.held_write* -to clk}
  "write data" {-from u_cfg_port.held_wdata* -to clk}
  "request level" {-from u_cfg_port.req_level* -to clk}
  "acknowledge level" {-from u_registers.ack_level* -to cfg_clk}
  "read data" {-from u_registers.held_rdata* -to cfg_clk}
  "scan_out[7]" {-to scan_out[7]}
}
puts $report "Hold between the clocks\n"
puts $report [format "%-18s %-10s %-60s %s" Crossing "Slack (ns)" Startpoint Endpoint]
foreach {crossing selection} $crossings {
  set arguments {}
  foreach {option pattern} $selection {
    if {$option eq "-from"} {
      lappend arguments -from [get_cells $pattern]
    } elseif {[string match *clk $pattern]} {
      lappend arguments $option [get_clocks $pattern]
    } else {
      lappend arguments $option [get_ports $pattern]
    }
  }
  set path [lindex [find_timing_paths -path_delay min {*}$arguments -group_path_count 1] 0]
  if {$path eq ""} {
    puts "shift hold $corner: FAIL, no hold path for the $crossing"
    exit 1
  }
  set start [get_full_name [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set slack [format %.4f [get_property $path slack]]
  puts $report [format "%-18s %-10s %-60s %s" $crossing $slack $start $end]
  puts "shift hold $corner: $crossing slack $slack ns, $start to $end"
  lappend end_pins $end_pin
}
puts $report ""

# Write each path in full
foreach end_pin $end_pins {
  with_output_to_variable text [list report_checks -path_delay min -to $end_pin -format full_clock_expanded -digits 4]
  puts $report $text
}
close $report
puts "shift hold $corner: report $::env(SHIFT_HOLD_REPORT)"
