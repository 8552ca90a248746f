# Decap in the free rows

source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $flow_dir/decap
file mkdir $out

proc stop {message} {
  puts "decap: FAIL, $message"
  exit 1
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Remove the fill and keep its sites, row by row
set fill_masters $::env(FILL_CELLS)
set free [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  odb::dbInst_destroy $inst
  incr fill_count
}
if {$fill_count == 0} {
  stop "the start layout has no fill cells"
}

# Join neighbouring fill cells into free runs
set runs [dict create]
dict for {y spans} $free {
  set joined {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$joined ne {} && [lindex $joined end 1] == $x0} {
      lset joined end 1 $x1
    } else {
      lappend joined [list $x0 $x1]
    }
  }
  dict set runs $y $joined
}

# Rows by their lower edge
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# Metal1 fingers of each decap master between its rails, for each row orientation. The rails are the
# same as every cell's, so only the fingers can meet the routing.
set metal1 [$tech findLayer Metal1]
lassign [lmap value $::env(ECO4_METAL1_SPACING) {expr {round($value * $dbu)}}] spacing wide_spacing wide_width wide_run
set decap_masters {}
foreach name $::env(ECO4_DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop "no master $name"
  }
  set height [$master getHeight]
  if {$height != $row_height} {
    stop "$name is [um $height] um high, the rows [um $row_height] um"
  }
  set low 0
  set high $height
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal1} continue
        if {[$box xMin] <= 0 && [$box xMax] >= [$master getWidth]} {
          if {[$box yMin] < 0} { set low [expr {max($low, [$box yMax])}] }
          if {[$box yMax] > $height} { set high [expr {min($high, [$box yMin])}] }
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes [dict create]
  foreach {orient band_low band_high} [list R0 $low $high MX [expr {$height - $high}] [expr {$height - $low}]] {
    set list {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set y0 [expr {max($y0, $band_low)}]
      set y1 [expr {min($y1, $band_high)}]
      if {$y1 > $y0} {
        lappend list [list $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, [lindex $box 3] - [lindex $box 1])}]]
      }
    }
    dict set shapes $orient $list
  }
  lappend decap_masters [list $name [$master getWidth] $shapes]
  set rail $low
}

# Metal1 of the routing: wires, patches and the bottoms of vias. The supplies' shapes on the rails join
# the decaps' fingers of the same net, so only signal and clock nets count.
proc via_metal1 {via box} {
  set bbox [$via getBBox]
  set dx [expr {[$box xMin] - [$bbox xMin]}]
  set dy [expr {[$box yMin] - [$bbox yMin]}]
  set found {}
  foreach cut [$via getBoxes] {
    if {[$cut getTechLayer] ne $::metal1} continue
    lappend found [list [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]]
  }
  return $found
}
set obstacles {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend obstacles {*}[via_metal1 $via $shape]
    } elseif {[$shape getTechLayer] eq $metal1} {
      lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set routed [llength $obstacles]

# Metal1 of the placed cells' pins and obstructions, less their rails
proc master_metal1 {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set found {}
  foreach box $boxes {
    if {[$box getTechLayer] ne $::metal1} continue
    if {[$box xMin] <= 0 && [$box xMax] >= $width && ([$box yMin] < 0 || [$box yMax] > $height)} continue
    set y0 [expr {max([$box yMin], $::rail)}]
    set y1 [expr {min([$box yMax], $height - $::rail)}]
    if {$y1 > $y0} {
      lappend found [list [$box xMin] $y0 [$box xMax] $y1]
    }
  }
  return $found
}
set cell_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![dict exists $cell_shapes $name]} {
    dict set cell_shapes $name [master_metal1 $master]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] lx ly
  set orient [$inst getOrient]
  foreach box [dict get $cell_shapes $name] {
    lassign $box x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend obstacles [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]]
  }
}
puts "decap: $routed Metal1 shapes of the routing and [expr {[llength $obstacles] - $routed}] of the cells,\
  spacing [um $spacing] um, [um $wide_spacing] um beside [um $wide_width] um wide over [um $wide_run] um"

# Decap origins that each shape forbids, row by row and master by master. Beside a shape, a finger keeps
# the wide spacing where either is wide and they run together far enough, else the plain spacing. Across
# rows, within the wide spacing of each other, it keeps the wide spacing on every side.
set forbidden [dict create]
set row_bottom [lindex [lsort -integer [dict keys $row_orient]] 0]
foreach box $obstacles {
  lassign $box ox0 oy0 ox1 oy1
  set owidth [expr {min($ox1 - $ox0, $oy1 - $oy0)}]
  set first [expr {int(floor(double($oy0 - $wide_spacing - $row_height - $row_bottom) / $row_height))}]
  set last [expr {int(ceil(double($oy1 + $wide_spacing - $row_bottom) / $row_height))}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$row_bottom + $k * $row_height}]
    if {![dict exists $row_orient $y]} continue
    set orient [dict get $row_orient $y]
    foreach entry $decap_masters {
      lassign $entry name width shapes
      foreach finger [dict get $shapes $orient] {
        lassign $finger sx0 sy0 sx1 sy1 swidth
        set run [expr {min($y + $sy1, $oy1) - max($y + $sy0, $oy0)}]
        if {$run > 0} {
          set gap [expr {max($swidth, $owidth) >= $wide_width && $run >= $wide_run ? $wide_spacing : $spacing}]
        } elseif {-$run < $wide_spacing} {
          set gap $wide_spacing
        } else {
          continue
        }
        dict lappend forbidden "$y $name" [list [expr {$ox0 - $sx1 - $gap}] [expr {$ox1 - $sx0 + $gap}]]
      }
    }
  }
}

# Merge each row's forbidden intervals, in order
dict for {key spans} $forbidden {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$merged ne {} && $a < [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  dict set forbidden $key $merged
}

# Whether a decap may stand at x: no forbidden open interval holds it
proc allowed {key x} {
  if {![dict exists $::forbidden $key]} {
    return 1
  }
  set spans [dict get $::forbidden $key]
  set low 0
  set high [expr {[llength $spans] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    lassign [lindex $spans $middle] a b
    if {$x <= $a} {
      set high [expr {$middle - 1}]
    } elseif {$x >= $b} {
      set low [expr {$middle + 1}]
    } else {
      return 0
    }
  }
  return 1
}

# Place the larger decap wherever it is allowed along each free run, then the smaller in the gaps left
set placed [dict create]
set refused 0
dict for {y spans} $runs {
  set gaps $spans
  foreach entry $decap_masters {
    lassign $entry name width shapes
    set key "$y $name"
    set left {}
    foreach gap $gaps {
      lassign $gap x0 x1
      set x $x0
      set start $x0
      while {$x + $width <= $x1} {
        if {[allowed $key $x]} {
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] \
            [format "DECAP_%d_%d" [expr {$x / $site_width}] [expr {($y - $row_bottom) / $row_height}]]]
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict incr placed $name
          if {$x > $start} { lappend left [list $start $x] }
          incr x $width
          set start $x
        } else {
          incr refused
          incr x $site_width
        }
      }
      if {$x1 > $start} { lappend left [list $start $x1] }
    }
    set gaps $left
  }
}

# Fill every gap that is left and connect the supplies
filler_placement $fill_masters
global_connect
check_placement

# Report the decap by master, with its capacitance at the typical corner
set file [open $::env(DECAP_CAPACITANCE)]
set header [split [gets $file] "\t"]
set capacitance [dict create]
while {[gets $file line] >= 0} {
  set row [dict create {*}[concat {*}[lmap name $header value [split $line "\t"] {list $name $value}]]]
  if {[dict get $row corner] eq "typical"} {
    dict set capacitance [dict get $row cell] [dict get $row capacitance_ff]
  }
}
close $file
set total 0.0
set count 0
foreach entry $decap_masters {
  set name [lindex $entry 0]
  if {![dict exists $capacitance $name]} {
    stop "$::env(DECAP_CAPACITANCE) gives no typical figure for $name"
  }
  set number [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
  set total [expr {$total + $number * [dict get $capacitance $name]}]
  incr count $number
  puts "decap: $number $name"
}
set fills [llength [lmap inst [$block getInsts] {expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 ? $inst : [continue]}}]]
puts [format "decap: %d fill cells taken out, %d decap cells of %.2f nF (typical) placed, %d sites refused by the spacing query, %d fill cells in the gaps" \
  $fill_count $count [expr {$total * 1e-6}] $refused $fills]

save_stage decap
