# Main clock reset tree

source [file join [file dirname [info script]] clock_session.tcl]
set label reset_tree
if {![info exists ::env(CHECK_CORNER)]} {
  set check_modes [setting CHECK_MODES func=constraints/func.sdc]
  set check_corners [setting CHECK_CORNERS slow]
  exit [run_sessions [file normalize [info script]] $label]
}

# An empty CHECK_RESET_MAX_DEPTH reports the depth without bounding it
set max_fanout [setting CHECK_RESET_MAX_FANOUT 8]
set max_depth [setting CHECK_RESET_MAX_DEPTH 6]
set max_arrival [setting CHECK_RESET_MAX_ARRIVAL 3.0]
set main_clock [setting CHECK_MAIN_CLOCK clk]
set synchronizer_net [setting CHECK_RESET_SYNCHRONIZER u_clk_reset_sync.second_stage]

# Latest arrival at a pin of a rising edge launched by the main clock's rising edge, as a clock or as data
proc late_rise {pin clock_path} {
  set late ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock)?} [$path tag] -> name edge clock_mark]} continue
      if {$name ne $::main_clock || $edge ne "^" || ($clock_mark ne "") != $clock_path} continue
      set value [expr {[$path arrival] * 1e9}]
      set late [expr {$late eq "" ? $value : max($late, $value)}]
    }
    $paths finish
  }
  return $late
}

# Output net of a cell, or none
proc output_net {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      return [$pin net]
    }
  }
  return ""
}

# Time the edited nets of a fault's layout on pin loads alone. load_session reads parasitics in every session
# and the SPEF reader takes no file without a net, so an empty CHECK_SPEF hands it one net without wire.
set no_parasitics [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq ""}]
if {$no_parasitics} {
  set spef_channel [file tempfile no_wires .spef]
  puts $spef_channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"wellfleet_fec\""
  puts $spef_channel "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
  puts $spef_channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $spef_channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*D_NET $synchronizer_net 0\n*END"
  close $spef_channel
  set ::env(CHECK_SPEF) $no_wires
}

measure_session $label {
  try {
    load_session $label
  } finally {
    if {$no_parasitics} {
      file delete $no_wires
    }
  }
  set where "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
  if {$no_parasitics} {
    puts "$label: $where: CHECK_SPEF is empty, so no layout parasitics are read and every wire counts as zero"
  }

  # Find the bypass mux behind the synchronizer, through any buffers that repair put ahead of it
  set source [sta::find_net $synchronizer_net]
  if {$source eq "NULL"} {
    error "no net $synchronizer_net"
  }
  set muxes {}
  set pending [list [list $source {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net path
    if {$net eq ""} continue
    foreach pin [sta::net_load_pins $net] {
      if {[$pin is_top_level_port]} continue
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      if {[string match sg13g2_mux2_* $cell]} {
        lappend muxes [list $instance $path]
      } elseif {[string match sg13g2_buf_* $cell]} {
        lappend pending [list [output_net $instance] [concat $path [list [get_full_name $instance]]]]
      }
    }
  }
  if {[llength $muxes] != 1} {
    error "$synchronizer_net drives [llength $muxes] muxes, not one"
  }
  lassign [lindex $muxes 0] mux ahead
  set drivers [sta::net_driver_pins $source]
  if {[llength $drivers] != 1} {
    error "$synchronizer_net has [llength $drivers] drivers"
  }
  set synchronizer [[lindex $drivers 0] instance]
  puts "$label: $where: [get_full_name $mux] ([get_property $mux ref_name]) after [get_full_name $synchronizer]"
  if {[llength $ahead]} {
    puts "$label: $where: the mux is reached through [join $ahead {, }]"
  }

  # Trace the buffers and inverters down to the end loads
  set buffers 0
  set depth 0
  set widest {0 ""}
  set kinds [dict create]
  set reset_pins {}
  set inverted {}
  set pending [list [list [output_net $mux] [get_full_name $mux] 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver levels inverters
    if {$net eq ""} continue
    set loads [sta::net_load_pins $net]
    if {[llength $loads] > [lindex $widest 0]} {
      set widest [list [llength $loads] $driver]
    }
    foreach pin $loads {
      set instance [$pin instance]
      set cell [expr {[$pin is_top_level_port] ? "" : [get_property $instance ref_name]}]
      if {[regexp {^sg13g2_(buf|inv)_} $cell -> type]} {
        incr buffers
        set name [get_full_name $instance]
        if {[info exists seen($name)]} {
          error "$name is reached twice"
        }
        set seen($name) 1
        lappend pending [list [output_net $instance] $name [expr {$levels + 1}] \
          [expr {$inverters + ($type eq "inv")}]]
        continue
      }
      set kind [expr {[$pin is_top_level_port] ? "port" : [$pin port_name]}]
      dict incr kinds $kind
      set depth [expr {max($depth, $levels)}]
      if {$kind eq "RESET_B"} {
        lappend reset_pins $pin
        if {$inverters % 2} {
          lappend inverted [get_full_name $pin]
        }
      }
    }
  }
  set load_list {}
  dict for {kind count} $kinds {
    lappend load_list "$count $kind"
  }
  puts [format "%s: %s: %d buffers and inverters, %d reset pins, end loads %s" $label $where $buffers \
    [llength $reset_pins] [join $load_list {, }]]
  set depth_bound [expr {$max_depth eq "" ? "not bounded" : "at most $max_depth"}]
  puts [format "%s: %s: depth %d levels (%s), largest fanout %d on %s (at most %d)" $label $where \
    $depth $depth_bound {*}$widest $max_fanout]
  if {![llength $reset_pins]} {
    error "the tree reaches no RESET_B pin"
  }
  if {[llength $inverted]} {
    error "[llength $inverted] RESET_B pins are inverted, for example [lindex $inverted 0]"
  }

  # Time the release from the synchronizer's clock edge
  set clock_pin [$synchronizer find_pin CLK]
  set edge [late_rise $clock_pin 1]
  if {$edge eq ""} {
    error "$main_clock does not reach [get_full_name $clock_pin]"
  }
  set earliest ""
  set latest ""
  foreach pin $reset_pins {
    set arrival [late_rise $pin 0]
    if {$arrival eq ""} {
      error "no release from $main_clock arrives at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $edge}]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "%s: %s: clock edge at %s at %.3f ns" $label $where [get_full_name $clock_pin] $edge]
  puts [format "%s: %s: release from %.3f ns at %s to %.3f ns at %s after that edge (at most %.2f)" \
    $label $where {*}$earliest {*}$latest $max_arrival]

  # Judge the tree
  set misses {}
  if {$max_depth ne "" && $depth > $max_depth} {
    lappend misses "depth $depth levels"
  }
  if {[lindex $widest 0] > $max_fanout} {
    lappend misses "[lindex $widest 1] drives [lindex $widest 0] loads"
  }
  if {[lindex $latest 0] > $max_arrival} {
    lappend misses [format "release %.3f ns at %s" {*}$latest]
  }
  if {[llength $misses]} {
    puts "$label: $where: FAIL: [join $misses {; }]"
    exit 1
  }
  puts "$label: $where: PASS"
}
