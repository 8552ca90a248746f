# Power and static drop from a window's activity

set_thread_count $::env(THREADS)
set out $::env(SHIFT_POWER_OUT)
set window $::env(SHIFT_POWER_WINDOW)
file mkdir $out

proc stop {message} {
  puts "shift power: FAIL, $message"
  exit 1
}

# Read the Liberty of the power corner. The SRAMs' read arcs become combinational in a copy, because
# the timer's activity search stops at a clock-to-output arc of a cell without flip-flops and would
# leave the read buses without the window's activity.
file mkdir $out/liberty
foreach lib $::env(SHIFT_POWER_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {[regexp {\mmemory\s*\(} $text]} {
    if {[info exists ::env(SHIFT_POWER_MACRO_POWER)] && $::env(SHIFT_POWER_MACRO_POWER) ne ""} {
      if {![regexp -indices {\mpin\s*\(\s*A_CLK\s*\)} $text clock_pin]} {
        stop "$lib has no pin A_CLK"
      }
      set body [string range $text [lindex $clock_pin 1] end]
      if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
        set body [string range $body 0 [lindex $next 0]]
      }
      if {[regexp {(rise|fall)_power[^\{]*\{\s*values\s*\(\s*"?[-+0-9.eE]*[1-9]} $body]} {
        stop "$lib gives A_CLK an energy, which the counted clock power would add to"
      }
    }
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    set lib $out/liberty/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "shift power: $arcs read arcs made combinational in $lib"
  }
  read_liberty $lib
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SHIFT_POWER_DEF)
set block [ord::get_db_block]
puts "shift power: layout $::env(SHIFT_POWER_DEF), [llength [$block getInsts]] instances"

# Read the parasitics and refuse those of another layout. A driver whose net has no other pin (an
# unread input) has no parasitics in any layout.
read_spef $::env(SHIFT_POWER_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation count"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 $unannotated] {
  set name [string trim $line]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net ""
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial} {
  stop "[llength $bare] drivers lack parasitics and $partial lack some, so the parasitics are of another layout: [lrange $bare 0 4]"
}
puts "shift power: parasitics $::env(SHIFT_POWER_SPEF), $unannotated drivers of unloaded nets without them"

# Constrain the mode. The port delays stay unreferenced to the clock tree, since power needs none of
# them and a reference pin would keep the clocks from being cleared.
read_sdc $::env(SHIFT_POWER_SDC)
set_cmd_units -time ns
set macros {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macros $cell
  }
}

# Find the clock network with the SRAMs' arcs disabled, so that the clock stops at their clock pins
set_disable_timing $macros
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
unset_disable_timing $macros
puts "shift power: [llength [all_clocks]] clocks, [dict size $clock_cells] cells drive the clock network"

# Clear the clocks and the case analysis, so that every pin takes the run's own activity. The timer
# gives a clock pin its clock's rate, which ignores the gates, and scan_en falls in the capture
# cycle, which a constant would hide.
delete_clock -all
unset_case_analysis [all_inputs]

# Make the timer forget the deleted clocks' network, which also drops the parasitics, and read them again
sta::network_changed_non_sdc
read_spef $::env(SHIFT_POWER_SPEF)

# Index the signal nets by their plain names
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} continue
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
puts "shift power: [dict size $nets] signal nets in the layout"

# Write the net activity from a pin activity file, if one is given, taking each net's value at its driver
if {[info exists ::env(SHIFT_POWER_PIN_ACTIVITY)] && $::env(SHIFT_POWER_PIN_ACTIVITY) ne ""} {
  set from_ns $::env(SHIFT_POWER_FROM_NS)
  set to_ns $::env(SHIFT_POWER_TO_NS)
  set length_ns [expr {$to_ns - $from_ns}]
  set stream [open $::env(SHIFT_POWER_PIN_ACTIVITY)]
  set pin_activity {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set pin_activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $stream
  puts "shift power: [dict size $pin_activity] pins in $::env(SHIFT_POWER_PIN_ACTIVITY)"

  set stream [open $window w]
  puts $stream "# from_ns $from_ns\n# to_ns $to_ns\n# period_ns $::env(SHIFT_POWER_PERIOD_NS)"
  puts $stream "# shift_cycles 0\n# capture_cycles 0\n# unknown_nets 0"
  set unknown 0
  set disagree 0
  set rounding 0.0
  dict for {name net} $nets {
    set keys {}
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend keys $name
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set key [string map {/ .} [get_full_name $pin]]
      if {[get_property $pin direction] eq "output"} {
        set keys [linsert $keys 0 $key]
      } else {
        lappend keys $key
      }
    }
    set values {}
    foreach key $keys {
      if {[dict exists $pin_activity $key]} {
        lappend values [dict get $pin_activity $key]
      }
    }
    if {![llength $values]} {
      incr unknown
      continue
    }
    lassign [lindex $values 0] density duty
    foreach value [lrange $values 1 end] {
      incr disagree [expr {$value ne [lindex $values 0]}]
    }
    set toggles [expr {$density * $length_ns * 1e-9}]
    set rounding [expr {max($rounding, abs($toggles - round($toggles)))}]
    puts $stream [format "%s\t%d\t%.4f" $name [expr {round($toggles)}] [expr {$duty * $length_ns}]]
  }
  close $stream
  puts "shift power: wrote $window, $unknown nets without activity, $disagree pins unlike their driver, toggles rounded by up to [format %.3f $rounding]"
  if {$unknown || $disagree} {
    stop "the pin activity does not give one value for every net"
  }
}

# Read the window
if {![file exists $window]} {
  stop "$window is missing"
}
set stream [open $window]
set header {}
set rows {}
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^#\s*(\w+)\s+(\S+)\s*$} $line -> key value]} {
    dict set header $key $value
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is entier -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    stop "$window line $number cannot be read: $line"
  }
  lassign $fields name toggles high_ns
  if {[dict exists $rows $name]} {
    stop "$window names $name twice"
  }
  dict set rows $name [list $toggles $high_ns]
}
close $stream
foreach key {from_ns to_ns} {
  if {![dict exists $header $key]} {
    stop "$window has no $key line"
  }
}
set length_ns [expr {[dict get $header to_ns] - [dict get $header from_ns]}]
if {$length_ns <= 0 || ![dict size $rows]} {
  stop "$window holds no activity"
}
puts "shift power: window $window, [dict size $rows] nets over $length_ns ns"

# Hold the window and the layout to the same nets
set strangers {}
foreach name [dict keys $rows] {
  if {![dict exists $nets $name]} {
    lappend strangers $name
  }
}
set missing {}
foreach name [dict keys $nets] {
  if {![dict exists $rows $name]} {
    lappend missing $name
  }
}
puts "shift power: [llength $strangers] nets of the window not in the layout, [llength $missing] layout nets not in the window"
if {[llength $strangers] || [llength $missing]} {
  stop "window and layout differ in nets, not in the layout: [lrange $strangers 0 4], not in the window: [lrange $missing 0 4]"
}

# Set each net's activity on its pins, scaled for another shift clock where asked
set scale [expr {[info exists ::env(SHIFT_POWER_CLOCK_SCALE)] ? $::env(SHIFT_POWER_CLOCK_SCALE) : 1.0}]
dict for {name net} $nets {
  lassign [dict get $rows $name] toggles high_ns
  if {$high_ns < 0 || $high_ns > $length_ns * 1.0001} {
    stop "$name is high for $high_ns ns of a $length_ns ns window"
  }
  set density [expr {$scale * $toggles / $length_ns}]
  set duty [expr {min(1.0, $high_ns / $length_ns)}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    set_power_activity -input_ports $ports -density $density -duty $duty
  }
}

# Compute each instance's power and split it into macros, clock network and the rest
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set scene [sta::cmd_scene]
set groups {macro 0.0 clock 0.0 sequential 0.0 combinational 0.0}
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set pins 0
set user 0
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  set db_inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  if {[[$db_inst getMaster] isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    incr user [expr {[lindex [get_property $pin activity] 2] eq "user"}]
  }
  set power [sta::instance_power $cell $scene]
  lassign $power internal switching leakage total
  foreach key {internal switching leakage total} value $power {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
  dict set groups $group [expr {[dict get $groups $group] + $total}]
  puts $table [join [list $name [[$db_inst getMaster] getName] $group {*}$power] \t]
}
close $table
puts "shift power: $user of $pins connected pins take the window's activity"
if {$user != $pins} {
  stop "[expr {$pins - $user}] pins take no activity from the window"
}

# Add each macro's clock-pin power from its counted accesses, where given. The Liberty copies read
# above then carry no clock-pin energy, so the counted figure takes the place of the weighted one.
set counted {}
if {[info exists ::env(SHIFT_POWER_MACRO_POWER)] && $::env(SHIFT_POWER_MACRO_POWER) ne ""} {
  set stream [open $::env(SHIFT_POWER_MACRO_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    if {![string is double -strict $watts]} {
      stop "$::env(SHIFT_POWER_MACRO_POWER) gives no power for $name"
    }
    dict set counted $name $watts
  }
  close $stream
  set table [open $out/instances.tsv r]
  set rows [split [string trimright [read $table] \n] \n]
  close $table
  set table [open $out/instances.tsv w]
  puts $table [lindex $rows 0]
  set found 0
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {[lindex $fields 2] eq "macro"} {
      if {![dict exists $counted $name]} {
        stop "$::env(SHIFT_POWER_MACRO_POWER) has no counted power for the macro $name"
      }
      set watts [dict get $counted $name]
      lset fields 3 [expr {[lindex $fields 3] + $watts}]
      lset fields 6 [expr {[lindex $fields 6] + $watts}]
      dict set groups macro [expr {[dict get $groups macro] + $watts}]
      dict set totals internal [expr {[dict get $totals internal] + $watts}]
      dict set totals total [expr {[dict get $totals total] + $watts}]
      incr found
    }
    puts $table [join $fields \t]
  }
  close $table
  if {$found != [dict size $counted]} {
    stop "$::env(SHIFT_POWER_MACRO_POWER) names [dict size $counted] macros, the layout $found"
  }
  puts [format "shift power: counted clock power of %d macros, %.4f mW" $found \
    [expr {1e3 * [tcl::mathop::+ 0.0 {*}[dict values $counted]]}]]
}
puts [format "shift power: total %.4f mW, internal %.4f, switching %.4f, leakage %.4f, clock scale %g" \
  [expr {1e3 * [dict get $totals total]}] [expr {1e3 * [dict get $totals internal]}] \
  [expr {1e3 * [dict get $totals switching]}] [expr {1e3 * [dict get $totals leakage]}] $scale]
dict for {group watts} $groups {
  puts [format "shift power: group %s %.4f mW" $group [expr {1e3 * $watts}]]
}

if {![info exists ::env(SHIFT_POWER_SOLVE)] || !$::env(SHIFT_POWER_SOLVE)} {
  puts "shift power: done"
  exit 0
}

# Give the layers the kit's resistances
set tech [ord::get_db_tech]
set stream [open $::env(SHIFT_POWER_RESISTANCE_LEF)]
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
if {![dict size $resistances]} {
  stop "$::env(SHIFT_POWER_RESISTANCE_LEF) gives no layer resistance"
}
dict for {layer ohms} $resistances {
  set db_layer [$tech findLayer $layer]
  if {$db_layer eq "NULL"} {
    stop "the layout has no layer $layer"
  }
  $db_layer setResistance $ohms
}
puts "shift power: resistances from $::env(SHIFT_POWER_RESISTANCE_LEF): $resistances"

# Set the rail voltages. The solver takes each instance's power from the timer, with the activity set
# above. A power given with set_pdnsim_inst_power would be added to that, not put in its place.
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {POWER GROUND}} continue
  set volts [expr {$kind eq "POWER" ? $::env(SHIFT_POWER_SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  puts "shift power: rail [$net getName] $kind $volts V"
}

# Feed each rail at its taps: a square as wide as the tap's wire, centred on the tap point and kept on
# the wire. The block pins become plain wires, so that the taps alone feed the rail.
set units [$block getDbUnitsPerMicron]
set taps {}
foreach {rail layer x y} $::env(SHIFT_POWER_SOURCES) {
  dict lappend taps $rail [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
dict for {rail points} $taps {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    stop "the layout has no net $rail"
  }
  set squares {}
  foreach point $points {
    lassign $point layer x y
    set side ""
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
          set width [expr {min([$shape getDX], [$shape getDY])}]
          if {$side eq "" || $width < $side} {
            set side $width
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {$side eq ""} {
      stop "the tap of $rail at $layer ([expr {double($x) / $units}], [expr {double($y) / $units}]) lies on no wire of the rail"
    }
    lassign $box left bottom right top
    set x0 [expr {min(max($x - $side / 2, $left), $right - $side)}]
    set y0 [expr {min(max($y - $side / 2, $bottom), $top - $side)}]
    lappend squares [list $layer $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    stop "$rail has no block pin"
  }
  set pin [odb::dbBPin_create $port]
  foreach square $squares {
    lassign $square layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
  puts "shift power: $rail fed at [llength $squares] taps: [lmap square $squares { format {%s (%.2f, %.2f)-(%.2f, %.2f)} [lindex $square 0] {*}[lmap value [lrange $square 1 end] { expr {double($value) / $units} }] }]"
}

# Give the solver each macro's counted clock power, which it adds to the timer's power of the instance
dict for {name watts} $counted {
  set_pdnsim_inst_power -inst $name -power $watts
}

# Solve each rail
dict for {rail points} $taps {
  analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv -enable_em -em_outfile $out/$rail.current.csv
  puts "shift power: solved $rail into $out/$rail.voltage.csv and $out/$rail.current.csv"
}
puts "shift power: done"
