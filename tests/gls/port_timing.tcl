# Clock arrivals and reset delays for the timed simulation

# Time the functional mode at one corner with the sign-off run's parasitics. Arcs from set and reset pins
# to the register outputs are timed too, so that a reset's assertion reaches the outputs.
set corner $::env(GLS_CORNER)
set label "gls timing $corner"
set ::sta_preset_clear_arcs_enabled 1
source flow/signoff_session.tcl
load_signoff_session $label $corner $::env(GLS_NETLIST) $::env(GLS_SPEF) $::env(SDC_FILE)

# Take each clock's mean arrival at the registers, which the port budgets are referenced to
set clk_arrival [mean_clock_arrival clk]
set cfg_clk_arrival [mean_clock_arrival cfg_clk]
if {$clk_arrival <= 0.0 || $cfg_clk_arrival <= 0.0} {
  puts "$label: FAIL, no clock arrival at the registers"
  exit 1
}
set out [open $::env(GLS_TIMING) w]
puts $out [format "+clk_arrival=%.4f +cfg_clk_arrival=%.4f" $clk_arrival $cfg_clk_arrival]
close $out
puts [format "%s: clk reaches the registers %.3f ns after its pin, cfg_clk %.3f ns" $label $clk_arrival $cfg_clk_arrival]

# Report the latest fall of each output that a reset pulls low, after that reset's pin falls
set report [open $::env(GLS_RESET_REPORT) w]
foreach {reset output} {rst_n cell_ready rst_n pkt_valid rst_n cfg_ack cfg_rst_n cfg_ack} {
  set path [lindex [find_timing_paths -from [get_ports $reset] -fall_from [get_ports $reset] \
    -fall_to [get_ports $output] -path_delay max -unconstrained] 0]
  if {$path eq ""} {
    puts "$label: FAIL, no path from $reset falling to $output falling"
    exit 1
  }
  set delay [get_property $path arrival]
  puts $report [format "%s %s %s %.3f" $corner $reset $output $delay]
  puts [format "%s: %s falls %.3f ns after %s falls" $label $output $delay $reset]
}
close $report
