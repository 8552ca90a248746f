# Rail bridged by decap cells

set out $::env(BRIDGE_OUT)
set load_watts 1e-3
set supply 1.2
file mkdir $out

proc stop {message} {
  puts "rail bridge: FAIL, $message"
  exit 1
}

# Read the kit's resistances, per square for wires and per cut for vias
set stream [open $::env(BRIDGE_RESISTANCE_LEF)]
set lef [read $stream]
close $stream
set resistances {}
set layer ""
foreach line [split $lef \n] {
  if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
  if {$layer eq ""} continue
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}
foreach name {Metal1 Via1 Metal2} {
  if {![dict exists $resistances $name]} {
    stop "$::env(BRIDGE_RESISTANCE_LEF) gives no resistance for $name"
  }
}

# Read the case: a Metal1 rail under a Metal2 strap, joined by a via stack at each end, decap cells
# between the stacks and one loaded cell beyond the second. SC_LEF names the cells' abstracts.
read_liberty $::env(BRIDGE_LIBERTY)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(BRIDGE_DEF)
set tech [ord::get_db_tech]
dict for {name ohms} $resistances {
  set db_layer [$tech findLayer $name]
  if {$db_layer ne "NULL"} {
    $db_layer setResistance $ohms
  }
}
puts "rail bridge: cells from $::env(SC_LEF)"

# Solve the rail with the load drawing its power
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_inst_power -inst load -power $load_watts
analyze_power_grid -net VDD -voltage_file $out/VDD.voltage.csv -enable_em -em_outfile $out/VDD.current.csv

# Read the largest rail current between the stacks, as the grid-current check does
set first 11.0
set last 209.0
set rail 0.0
set stream [open $out/VDD.current.csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
  if {$layer0 ne "Metal1" || $layer1 ne "Metal1" || max($x0, $x1) <= $first || min($x0, $x1) >= $last} continue
  set rail [expr {max($rail, abs($amps))}]
}
close $stream
if {$rail <= 0.0} {
  stop "no rail segment lies between the stacks"
}

# Divide the load current by hand: the strap against the rail with its two stacks of 16 cuts
set span 200.0
set rail_ohms [expr {[dict get $resistances Metal1] * $span / 0.44 + 2 * [dict get $resistances Via1] / 16.0}]
set strap_ohms [expr {[dict get $resistances Metal2] * $span / 0.5}]
set expected [expr {$load_watts / $supply * $strap_ohms / ($strap_ohms + $rail_ohms)}]
puts [format "rail bridge: rail %.2f ohm with its stacks, strap %.2f ohm; by hand the rail carries %.4f mA" \
  $rail_ohms $strap_ohms [expr {1e3 * $expected}]]
puts [format "rail bridge: the solver's rail carries up to %.4f mA between the stacks" [expr {1e3 * $rail}]]
if {abs($rail - $expected) > 0.1 * $expected} {
  stop [format "the rail carries %.4f mA, not the %.4f mA that its resistance gives" [expr {1e3 * $rail}] [expr {1e3 * $expected}]]
}
puts "rail bridge: PASS"
