# Scan shift hold at one corner

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set corner $::env(SHIFT_HOLD_CORNER)
set netlist $::env(SHIFT_HOLD_NETLIST)
set spef $::env(SHIFT_HOLD_SPEF)

# Stop at once on a missing input
foreach file [list $netlist $spef $::env(SHIFT_SDC_FILE)] {
  if {![file exists $file]} {
    puts "shift hold $corner: FAIL, $file is missing"
    exit 1
  }
}

# Read this corner alone, with the sign-off run's Liberty
foreach lib $::env(VIEW_[string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $design
puts "shift hold $corner: netlist $netlist"

# Read the parasitics before the constraints, which set the port delays from the clock tree's arrivals
read_spef $spef

# Refuse parasitics of another layout. Drivers of nets with nothing to drive, such as unread inputs,
# have no parasitics in any layout and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "shift hold $corner: FAIL, no parasitic annotation count"
  exit 1
}
set missing {}
set listing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    set listing [regexp {^Found \d+ unannotated} $name]
    continue
  }
  if {!$listing || $name eq ""} continue
  set net ""
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial > 0} {
  puts "shift hold $corner: FAIL, [llength $missing] drivers lack parasitics and $partial lack some, so [file tail $spef] is of another layout than [file tail $netlist]"
  puts "shift hold $corner: without parasitics [lrange $missing 0 4]"
  exit 1
}
puts "shift hold $corner: parasitics $spef"

# Constrain the shift mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_crpr_mode same_pin
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, as sign-off does. The arrivals asked for by the constraints leave
# reduced wire models that the constraints' loads would otherwise not reach.
read_spef $spef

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

# Write each path in full
foreach end_pin $end_pins {
  with_output_to_variable text [list report_checks -path_delay min -to $end_pin -format full_clock_expanded -digits 4]
  puts $report $text
}
close $report
puts "shift hold $corner: report $::env(SHIFT_HOLD_REPORT)"
