# ECO 3 procedures

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Corridors whose Metal4 and Metal5 tracks carry the read buses: the spine and the channel between the
# macro columns, none where ECO3_CORRIDOR_LAYERS is empty
proc read_buses_corridors {} {
  set block [ord::get_db_block]
  set corridors {}
  if {$::env(ECO3_CORRIDOR_LAYERS) ne ""} {
    foreach {left right} {0 5 3 8} {
      set left_box [[$block findInst u_time_deint.u_line_ram$left.u_macro] getBBox]
      set right_box [[$block findInst u_time_deint.u_line_ram$right.u_macro] getBBox]
      lappend corridors [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$right_box yMax]]
    }
  }
  return $corridors
}

# Move a pin to another net, past dont-touch marks on its cell and nets
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# Add a held buffer at x y (database units) on a net, driving the given load pins from a new net
proc add_buffer {name master net loads x y} {
  global added changed_nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach load $loads {
    move_pin $load $output
  }
  [$inst findITerm X] connect $output
  move_pin [$inst findITerm A] $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend added $name
  dict set changed_nets [$net getName] 1
  dict set changed_nets ${name}_net 1
  return $inst
}

# Where a net is driven from, as {kind name master x y}, for a cell's output or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set inst [$iterm getInst]
      return [list cell [$inst getName] [[$inst getMaster] getName] $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [list port [$bterm getName] {} [$box xCenter] [$box yCenter]]
    }
  }
  error "eco3: net [$net getName] has no driver"
}

# Load pins of a net, as {iterm x y}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Group load pins that lie within reach of a group's first pin, nearest the driver first
proc load_groups {loads x0 y0 reach} {
  set sorted [lsort -real -index 0 [lmap load $loads {
    list [expr {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0)}] {*}$load
  }]]
  set groups {}
  foreach item $sorted {
    lassign $item distance iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] - gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $reach} {
        lset groups $index [concat [lindex $groups $index] [list [list $iterm $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $iterm $x $y]]
    }
  }
  return $groups
}

# Point at a distance along the path from a driver to its loads, first along the row, then the column
proc path_point {x0 y0 x1 y1 distance} {
  set run_x [expr {abs($x1 - $x0)}]
  if {$distance <= $run_x} {
    return [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}] $y0]
  }
  list $x1 [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $run_x)}]
}

# Cure the net that the estimate names worst, at its cause. A weak driver or an input port gets a strong
# buffer right behind it. A net that is named again, or whose driver is already strong, gets repeaters on
# its runs to the groups of loads far from the driver, one each span and one near a lone far group, as
# often as it is named with such a group. A net named with no far group gets wider spacing. Returns the
# cause and the cure, which is empty when none is left.
proc cure_net {net_name step} {
  global cure_tries spaced
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco3: the estimate names $net_name, which is not in the layout"
  }
  lassign [net_driver $net] kind driver master x0 y0
  set loads [net_loads $net]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span [micron [expr {[tcl::mathfunc::max $x0 {*}$xs] - [tcl::mathfunc::min $x0 {*}$xs] \
    + [tcl::mathfunc::max $y0 {*}$ys] - [tcl::mathfunc::min $y0 {*}$ys]}]]
  set tries [expr {[dict exists $cure_tries $net_name] ? [dict get $cure_tries $net_name] : 0}]
  dict set cure_tries $net_name [expr {$tries + 1}]
  set weak [expr {$kind eq "port" || ![regexp $::env(ECO3_STRONG_DRIVERS) $master]}]
  set cause [format "%s %s (%s), %d loads over %.0f um" $kind $driver $master [llength $loads] $span]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]

  # Strong buffer behind the driver
  if {$tries == 0 && $weak} {
    set name eco3_driver_$::env(ECO3_PASS_TAG)$step
    add_buffer $name $::env(ECO3_DRIVER_BUFFER) $net [lmap load $loads {lindex $load 0}] $x0 [expr {$y0 + $row_height}]
    return [list $cause "$::env(ECO3_DRIVER_BUFFER) $name behind the driver"]
  }

  # Repeaters at the far groups of loads
  set reach [expr {$::env(ECO3_GROUP_REACH) / [micron 1]}]
  set far {}
  foreach group [load_groups $loads $x0 $y0 $reach] {
    lassign [lindex $group 0] - gx gy
    if {abs($gx - $x0) + abs($gy - $y0) > $reach} {
      lappend far $group
    }
  }
  if {[llength $far] > 0 && ![dict exists $spaced $net_name]} {
    set span [expr {$::env(ECO3_RUN_SPAN) / [micron 1]}]
    set names {}
    foreach group $far {
      set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set distance [expr {abs($gx - $x0) + abs($gy - $y0)}]
      set count [expr {max(1, int(ceil(double($distance) / $span)) - 1)}]
      set pins [lmap load $group {lindex $load 0}]
      for {set index $count} {$index >= 1} {incr index -1} {
        lassign [path_point $x0 $y0 $gx $gy [expr {$index == $count && $count == 1 ? $distance - $reach / 2 : $distance * $index / ($count + 1)}]] x y
        set name eco3_repeater_$::env(ECO3_PASS_TAG)${step}_[llength $names]
        set inst [add_buffer $name $::env(ECO3_REPEATER) $net $pins $x $y]
        set pins [list [$inst findITerm A]]
        lappend names $name
      }
    }
    dict set cure_tries $net_name 2
    return [list $cause "[llength $names] $::env(ECO3_REPEATER) repeaters on the runs to [llength $far] far groups of loads ([join $names {, }])"]
  }

  # Wider spacing, drawn by the route step
  if {![dict exists $spaced $net_name]} {
    dict set spaced $net_name 1
    dict set ::changed_nets $net_name 1
    return [list $cause "twice the spacing on [string map {- { to }} $::env(ECO3_SPACING_LAYERS)]"]
  }
  return [list $cause ""]
}
