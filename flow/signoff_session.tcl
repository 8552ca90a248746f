# Timing session on a routed netlist with a sign-off run's parasitics, one corner

# Read the netlist, this corner's Liberty and the parasitics, check that they belong together, and
# constrain one mode as sign-off does
proc load_signoff_session {label corner netlist spef sdc} {
  # Stop at once on a missing input
  foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
      puts "$label: FAIL, $file is missing"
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
  link_design $::env(DESIGN_NAME)
  puts "$label: netlist $netlist"

  # Read the parasitics before the constraints, which set the port delays from the clock tree's arrivals
  read_spef $spef

  # Refuse parasitics of another layout. Drivers of nets with nothing to drive, such as unread inputs,
  # have no parasitics in any layout and are left out.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "$label: FAIL, no parasitic annotation count"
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
    puts "$label: FAIL, [llength $missing] drivers lack parasitics and $partial lack some, so [file tail $spef] is of another layout than [file tail $netlist]"
    puts "$label: without parasitics [lrange $missing 0 4]"
    exit 1
  }
  puts "$label: parasitics $spef"

  # Constrain the mode on the built tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_crpr_enabled 1
  set ::sta_crpr_mode same_pin
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Read the parasitics again, as sign-off does. The arrivals asked for by the constraints leave
  # reduced wire models that the constraints' loads would otherwise not reach.
  read_spef $spef
}
