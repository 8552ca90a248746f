# Buffers at the pins of long input nets

# A timed input whose pin net would carry more than PORT_NET_CAP pF, as estimated on the placement, gets a
# buffer of PORT_PIN_BUFFER at its pin that drives the whole present net. A timing view lumps such a net
# into the pin's capacitance, which the driver outside then sees without the wire's resistance. The new
# buffer and the short net to the pin are kept from later repairs.
proc buffer_long_input_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  estimate_parasitics -placement
  set buffered {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {clk cfg_clk}} continue
    set path [lindex [find_timing_paths -path_delay max -scene slow -from $port] 0]
    if {$path eq "" || [get_property $path startpoint_clock] eq ""} continue
    with_output_to_variable text {report_net -scene slow -digits 4 [get_nets -of_objects $port]}
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]} {
      error "pin_buffers: no capacitance for the net of $name: $text"
    }
    if {$capacitance <= $::env(PORT_NET_CAP)} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set loads [$net getITerms]
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_PIN_BUFFER)] [string map {[ _ ] {}} $name]_pin_buffer]
    set output [odb::dbNet_create $block [$inst getName]_net]
    foreach load $loads {
      set held [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load disconnect
      $load connect $output
      [$load getInst] setDoNotTouch $held
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    lappend buffered [format "%s %.4f" $name $capacitance]
  }
  puts "pin_buffers: [llength $buffered] timed inputs over $::env(PORT_NET_CAP) pF buffered at the pin: [join $buffered {, }]"
  return $buffered
}

# A strong buffer beside the clk pin takes over the pin net, ahead of the registers' tree and the macros'
# branch, which clock_branches.tcl puts behind it. Return its instance.
proc buffer_clock_entry {master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set net [[$block findBTerm clk] getNet]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_entry_buffer]
  set output [odb::dbNet_create $block clk_entry_buffer_net]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}
