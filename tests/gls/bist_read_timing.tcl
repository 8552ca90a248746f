# Read timing of an SRAM through its test port, from annotated delays

# Time the netlist with the corner's delay file alone, as the simulator applies it: no parasitics, no
# uncertainty and no derate
set corner $::env(GLS_CORNER)
set label "gls bist timing $corner"
set macro $::env(GLS_BIST_MACRO)
set capture $::env(GLS_BIST_CAPTURE)
foreach lib $::env(VIEW_[string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(GLS_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdf $::env(GLS_SDF)
with_output_to_variable annotation {report_annotated_delay}
if {![regexp {\n\s*(\d+)\s+(\d+)\s+(\d+)\s*$} [string trimright $annotation] -> total annotated missing] || $missing != 0} {
  puts "$label: FAIL, arcs not fully annotated"
  exit 1
}

# Clock the functional mode at the bench's period
create_clock -name clk -period 11.43 [get_ports clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc find_pin {name} {
  set found [get_pins -quiet [string map {\[ \\\[ \] \\\] * \\*} $name]]
  if {[llength $found] != 1} {
    puts "gls bist timing: FAIL, no single pin $name"
    exit 1
  }
  return $found
}

# Take each clock pin's arrival from the capture edge of a check at that pin
proc clock_arrival {data_pin} {
  set path [lindex [find_timing_paths -to [find_pin $data_pin] -path_delay max] 0]
  if {$path eq "" || [$path is_unconstrained]} {
    puts "gls bist timing: FAIL, no check at $data_pin"
    exit 1
  }
  return [expr {[$path target_clk_arrival] * 1e9 - 11.43}]
}
set clock_arrival [clock_arrival $macro/A_ADDR\[0\]]
set test_clock_arrival [clock_arrival $macro/A_BIST_ADDR\[0\]]
set shift [expr {$test_clock_arrival - $clock_arrival}]
puts [format "%s: clk reaches %s/A_CLK at %.4f ns and A_BIST_CLK at %.4f ns" $label $macro $clock_arrival \
  $test_clock_arrival]

# The simulator times a change of A_DOUT from whichever clock pin rose last, so a read through the test port
# takes A_CLK's arc where A_CLK arrives later
if {$shift > 0.0} {
  set later A_BIST_CLK
} else {
  set later A_CLK
  set shift 0.0
}
puts "$label: the reads are timed from $later, which rises last"

# Time each read bit from A_CLK into its capture flip-flop, and move the launch to the later pin
set out [open $::env(GLS_BIST_PATHS) w]
puts $out "# bit data_arrival capture_edge setup hold slack (ns), rising data launched from $later"
set worst ""
set bits 0
for {set bit 0} {$bit < 64} {incr bit} {
  set data_pin [find_pin [format "%s\[%d\]\$_DFF_P_/D" $capture $bit]]
  set path [lindex [find_timing_paths -from [find_pin $macro/A_CLK] -through [find_pin $macro/A_DOUT\[$bit\]] \
    -rise_to $data_pin -path_delay max] 0]
  set early [lindex [find_timing_paths -from [find_pin $macro/A_CLK] -through [find_pin $macro/A_DOUT\[$bit\]] \
    -rise_to $data_pin -path_delay min] 0]
  if {$path eq "" || $early eq "" || [$path is_unconstrained]} {
    puts "$label: FAIL, no path from A_DOUT\[$bit\] to its capture flip-flop"
    exit 1
  }
  set arrival [expr {[$path data_arrival_time] * 1e9 + $shift}]
  set edge [expr {[$path target_clk_arrival] * 1e9}]
  set setup [expr {[$path margin] * 1e9}]
  set hold [expr {[$early margin] * 1e9}]
  set slack [expr {$edge - $setup - $arrival}]
  puts $out [format "%d %.4f %.4f %.4f %.4f %.4f" $bit $arrival $edge $setup $hold $slack]
  if {$worst eq "" || $slack < [lindex $worst end]} {
    set worst [list $bit $arrival $edge $setup $hold $slack]
  }
  incr bits
}

# Raise the read arcs so that the worst bit's data change lands in the middle of its check window, which
# runs from the setup limit before the edge to the hold limit after it
lassign $worst bit arrival edge setup hold slack
set raise [expr {$slack + ($setup + $hold) / 2.0}]
puts $out [format "raise %.4f" $raise]
puts $out "later $later"
close $out
puts [format "%s: %d read bits timed from %s, the worst bit %d with %.4f ns of setup slack" $label $bits $later \
  $bit $slack]
puts [format "%s: bit %d: data %.4f ns, edge %.4f ns, setup %.4f ns, hold %.4f ns, so the arcs are raised by %.4f ns" \
  $label $bit $arrival $edge $setup $hold $raise]
