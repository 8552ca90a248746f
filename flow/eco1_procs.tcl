# ECO procedures

# A cone ends at registers, clock gates, macros and ports
proc cone_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

# Route in detail, then mend antenna faults and route again, up to three rounds. Returns the rounds
# of antenna repair.
proc route_and_mend {stage} {
  set folder $::env(FLOW_DIR)/$stage
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set antennas [check_antennas]
    puts "$stage: $antennas nets break the antenna rules"
    if {$antennas == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
  return $round
}

# Place the named cells with every other cell locked, and fail if any other cell moves. Fill cells are
# taken out for the legalizer and put back where their sites stay free, and the gaps are filled anew.
proc legalize_new_cells {names fill_prefix} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }

  # Note every fill cell and take them out
  set fill_pattern "^([join $::env(FILL_CELLS) |])$"
  set fills {}
  foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
      lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers

  # Lock the other cells and legalize
  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name place} $before {
    if {[list {*}[[$block findInst $name] getLocation] [[$block findInst $name] getOrient]] ne $place} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "legalize: $moved cells outside the change were moved"
  }

  # Put back the fill cells clear of the new cells, then fill the rest
  set boxes {}
  dict for {name flag} $new {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set dropped {}
  foreach fill $fills {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box box_x box_y box_x_max box_y_max
      if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend dropped $name
    }
  }
  filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
  global_connect
  check_placement
  return $dropped
}
