# ECO 4: decap cells in the free rows

source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(ECO4_STAGE)
set out $flow_dir/$stage
file mkdir $out
set query $::env(ECO4_QUERY)

proc stop {message} {
  puts "$::stage: FAIL, $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Read a tab-separated table into a list of dicts
proc read_table {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set header [split [gets $file] "\t"]
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      close $file
      stop "$path: unparsed line '$line'"
    }
    set row {}
    foreach name $header value $fields {
      dict set row $name $value
    }
    lappend rows $row
  }
  close $file
  if {$rows eq {}} {
    stop "$path has no rows"
  }
  return $rows
}

# Remove the fill and keep its sites, row by row
set fill_masters $::env(FILL_CELLS)
set removed [open $out/removed.txt w]
set free [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] < 0} continue
  set box [$inst getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  puts $removed "[$inst getName] $master [$box xMin] [$box yMin]"
  odb::dbInst_destroy $inst
  incr fill_count
}
close $removed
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
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# Metal1 of each decap master, inside the rails, for each row orientation. The rails are the same as
# the fill's and every cell's, so only the fingers between them can meet the routing.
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
  lappend decap_masters [list $name $master [$master getWidth] $shapes]
  set rail $low
}

# Metal1 of the routing: wires, patches and the bottoms of vias on Metal1. The supplies' own shapes on the
# rails join the decaps' fingers of the same net, so only signal and clock nets count.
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
      foreach box [via_metal1 $via $shape] { lappend obstacles $box }
    } elseif {[$shape getTechLayer] eq $metal1} {
      lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set routed [llength $obstacles]

# Metal1 of the cells' pins and obstructions, without their rails and the parts of their shapes on the rails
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
puts "$stage: $routed Metal1 shapes of the routing and [expr {[llength $obstacles] - $routed}] of the cells, spacing [um $spacing] um, [um $wide_spacing] um beside [um $wide_width] um wide over [um $wide_run] um"

# Decap origins that each shape forbids, row by row and master by master. Beside a shape, a finger keeps
# the wide spacing where either is wide and they run together far enough, else the plain spacing. Across
# rows, within the wide spacing of each other, it keeps the wide spacing, on every side.
set forbidden [dict create]
set row_bottom [lindex [lsort -integer [dict keys $row_orient]] 0]
if {$query} {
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
        lassign $entry name master width shapes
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

# Candidate sites: the larger decap first along each free run, then the smaller in the gaps left
set core [$block getCoreArea]
set tile [expr {round($::env(ECO4_TILE) * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $tile))}]
proc tile_of {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - [$::core xMin]) / $::tile))}]
  set row [expr {min($::tile_rows - 1, max(0, ($y - [$::core yMin]) / $::tile))}]
  return "$column $row"
}
set candidates [dict create]
set refused 0
dict for {y spans} $runs {
  set gaps $spans
  foreach entry $decap_masters {
    lassign $entry name master width shapes
    set key "$y $name"
    set left {}
    foreach gap $gaps {
      lassign $gap x0 x1
      set x $x0
      set start $x0
      while {$x + $width <= $x1} {
        if {[allowed $key $x]} {
          set center [tile_of [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
          dict lappend candidates $center [list $name $x $y]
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

# Decap capacitance of each master at the typical corner
set capacitance [dict create]
foreach row [read_table $::env(ECO4_CAPACITANCE)] {
  if {[dict get $row corner] eq $::env(ECO4_CAPACITANCE_CORNER)} {
    dict set capacitance [dict get $row cell] [expr {[dict get $row capacitance_ff] * 1e-15}]
  }
}
foreach entry $decap_masters {
  if {![dict exists $capacitance [lindex $entry 0]]} {
    stop "$::env(ECO4_CAPACITANCE) gives no $::env(ECO4_CAPACITANCE_CORNER) figure for [lindex $entry 0]"
  }
}

# Capacitance that each tile's candidates hold
set capacity [dict create]
dict for {key list} $candidates {
  set sum 0.0
  foreach candidate $list {
    set sum [expr {$sum + [dict get $capacitance [lindex $candidate 0]]}]
  }
  dict set capacity $key $sum
}

# Switched capacitance of each tile in one mode: each instance's power over V^2 f, shared among the
# tiles that its outline covers
proc switched {path frequency} {
  set volts $::env(ECO4_SUPPLY)
  set sums [dict create]
  set total 0.0
  foreach row [read_table $path] {
    set power [dict get $row total_w]
    if {$power == 0} continue
    set inst [$::block findInst [dict get $row instance]]
    if {$inst eq "NULL"} {
      stop "$path names [dict get $row instance], which the layout lacks"
    }
    set box [$inst getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    lassign [tile_of [$box xMin] [$box yMin]] c0 r0
    lassign [tile_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] c1 r1
    set farads [expr {$power / ($volts * $volts * $frequency)}]
    set total [expr {$total + $farads}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        set tx0 [expr {[$::core xMin] + $c * $::tile}]
        set ty0 [expr {[$::core yMin] + $r * $::tile}]
        set w [expr {min([$box xMax], $tx0 + $::tile) - max([$box xMin], $tx0)}]
        set h [expr {min([$box yMax], $ty0 + $::tile) - max([$box yMin], $ty0)}]
        if {$c == $::columns - 1} { set w [expr {[$box xMax] - max([$box xMin], $tx0)}] }
        if {$r == $::tile_rows - 1} { set h [expr {[$box yMax] - max([$box yMin], $ty0)}] }
        if {$w <= 0 || $h <= 0} continue
        set share [expr {$farads * $w * $h / $area}]
        if {[dict exists $sums "$c $r"]} {
          set share [expr {$share + [dict get $sums "$c $r"]}]
        }
        dict set sums "$c $r" $share
      }
    }
  }
  return [list $total $sums]
}

# The worst shift window is the one of most power
set shift_window ""
set shift_power -1
foreach path [lsort [glob -nocomplain $::env(ECO4_SHIFT_WINDOWS)]] {
  set sum 0.0
  foreach row [read_table $path] {
    set sum [expr {$sum + [dict get $row total_w]}]
  }
  if {$sum > $shift_power} {
    set shift_power $sum
    set shift_window $path
  }
}
if {$shift_window eq ""} {
  stop "no shift window matches $::env(ECO4_SHIFT_WINDOWS)"
}
lassign [switched $::env(ECO4_FUNC_POWER) [expr {$::env(ECO4_FUNC_MHZ) * 1e6}]] func_total func
lassign [switched $shift_window [expr {$::env(ECO4_SHIFT_MHZ) * 1e6}]] shift_total shift
puts [format "$stage: switched capacitance %.1f pF at the functional peak, %.1f pF in shift (%s, %.3f mW)" \
  [expr {$func_total * 1e12}] [expr {$shift_total * 1e12}] $shift_window [expr {$shift_power * 1e3}]]

# Targets: ten times the larger switched capacitance, inside the tile first
set tiles {}
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $tile_rows} {incr r} {
    lappend tiles "$c $r"
  }
}
set target [dict create]
set own [dict create]
set spare [dict create]
set owed [dict create]
foreach key $tiles {
  set f [expr {[dict exists $func $key] ? [dict get $func $key] : 0.0}]
  set s [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
  set room [expr {[dict exists $capacity $key] ? [dict get $capacity $key] : 0.0}]
  set want [expr {$::env(ECO4_DECAP_RATIO) * max($f, $s)}]
  if {!$query} { set want $room }
  dict set target $key $want
  dict set own $key [expr {min($want, $room)}]
  dict set spare $key [expr {$room - min($want, $room)}]
  dict set owed $key [expr {$want - min($want, $room)}]
}

# The rest of a tile's target goes to its neighbours within one tile, those with most room first
set lent [dict create]
foreach pair [lsort -real -decreasing -index 1 [lmap key $tiles {list $key [dict get $owed $key]}]] {
  lassign $pair key debt
  if {$debt <= 0} break
  lassign $key c r
  set neighbours {}
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set other "[expr {$c + $dc}] [expr {$r + $dr}]"
      if {($dc != 0 || $dr != 0) && [dict exists $spare $other] && [dict get $spare $other] > 0} {
        lappend neighbours [list $other [dict get $spare $other]]
      }
    }
  }
  foreach pair [lsort -real -decreasing -index 1 $neighbours] {
    set other [lindex $pair 0]
    set take [expr {min([dict get $owed $key], [dict get $spare $other])}]
    dict set spare $other [expr {[dict get $spare $other] - $take}]
    dict set owed $key [expr {[dict get $owed $key] - $take}]
    dict lappend lent $other [list $key $take]
    if {[dict get $owed $key] <= 0} break
  }
}

# Choose each tile's decaps, spread evenly over its candidates of each master in turn
proc choose {list farads} {
  set chosen {}
  set sum 0.0
  foreach name $::env(ECO4_DECAP_CELLS) {
    set group [lsearch -all -inline -index 0 $list $name]
    set each [dict get $::capacitance $name]
    set count [expr {min([llength $group], int(ceil(($farads - $sum) / $each - 1e-9)))}]
    if {$count <= 0} continue
    for {set i 0} {$i < $count} {incr i} {
      lappend chosen [lindex $group [expr {$i * [llength $group] / $count}]]
    }
    set sum [expr {$sum + $count * $each}]
    if {$sum >= $farads} break
  }
  return [list $chosen $sum]
}
set placed [dict create]
set placed_farads [dict create]
foreach key $tiles {
  set need [dict get $own $key]
  if {[dict exists $lent $key]} {
    foreach loan [dict get $lent $key] {
      set need [expr {$need + [lindex $loan 1]}]
    }
  }
  if {$need <= 0 || ![dict exists $candidates $key]} continue
  lassign [choose [dict get $candidates $key] $need] chosen farads
  dict set placed $key $chosen
  dict set placed_farads $key $farads
}

# Place the decaps, then fill every gap that is left
set added [open $out/added.txt w]
set count 0
dict for {key list} $placed {
  foreach candidate [lsort -index 2 -integer [lsort -index 1 -integer $list]] {
    lassign $candidate name x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] [format "ECO4_DECAP_%d_%d" [expr {$x / $site_width}] [expr {$y / $row_height}]]]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $added "[$inst getName] $name $x $y"
    incr count
  }
}
close $added
filler_placement -prefix ECO4_FILL_ $fill_masters
global_connect
check_placement
puts "$stage: removed $fill_count fill cells, placed $count decap cells, [expr {$refused}] sites refused by the spacing query"

# Each tile's figures. The bound on a tile's droop shares its switched charge with the decap placed within
# one tile of it, with no supply from the grid during the edge. Neighbours that switch on the same edge
# draw on the same decap, so the bound with the decap allotted to the tile alone is given too.
set table [open $out/tiles.tsv w]
puts $table [join {tile x_um y_um func_pf shift_pf target_pf room_pf inside_pf from_neighbours_pf shortfall_pf placed_pf \
  reach_pf func_bound_pct shift_bound_pct func_alone_pct shift_alone_pct} "\t"]
set sums [dict create target 0.0 placed 0.0 shortfall 0.0 room 0.0]
set bounds {func {} shift {}}
set shortfalls {}
foreach key $tiles {
  lassign $key c r
  set f [expr {[dict exists $func $key] ? [dict get $func $key] : 0.0}]
  set s [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
  set room [expr {[dict exists $capacity $key] ? [dict get $capacity $key] : 0.0}]
  set want [dict get $target $key]
  set short [expr {max(0.0, [dict get $owed $key])}]
  set reach [expr {$want - $short}]
  set from_neighbours [expr {$reach - [dict get $own $key]}]
  set here [expr {[dict exists $placed_farads $key] ? [dict get $placed_farads $key] : 0.0}]
  set near 0.0
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set other "[expr {$c + $dc}] [expr {$r + $dr}]"
      if {[dict exists $placed_farads $other]} {
        set near [expr {$near + [dict get $placed_farads $other]}]
      }
    }
  }
  set bound_f [expr {$f > 0 ? 100.0 * $f / ($f + $near) : 0.0}]
  set bound_s [expr {$s > 0 ? 100.0 * $s / ($s + $near) : 0.0}]
  set alone_f [expr {$f > 0 ? 100.0 * $f / ($f + $reach) : 0.0}]
  set alone_s [expr {$s > 0 ? 100.0 * $s / ($s + $reach) : 0.0}]
  foreach {mode bound alone farads} [list func $bound_f $alone_f $f shift $bound_s $alone_s $s] {
    if {$farads * 1e12 >= $::env(ECO4_BOUND_MIN_PF)} {
      dict lappend bounds $mode [list $bound "$c,$r" [expr {$farads * 1e12}] $alone]
    }
  }
  if {$want == 0 && $room == 0} continue
  set x [um [expr {[$core xMin] + $c * $tile}]]
  set y [um [expr {[$core yMin] + $r * $tile}]]
  puts $table [join [list "$c,$r" $x $y {*}[lmap value [list $f $s $want $room [dict get $own $key] $from_neighbours $short $here $near] \
    {format %.2f [expr {$value * 1e12}]}] {*}[lmap value [list $bound_f $bound_s $alone_f $alone_s] {format %.2f $value}]] "\t"]
  dict set sums target [expr {[dict get $sums target] + $want}]
  dict set sums placed [expr {[dict get $sums placed] + $here}]
  dict set sums room [expr {[dict get $sums room] + $room}]
  dict set sums shortfall [expr {[dict get $sums shortfall] + $short}]
  if {$short > 0} {
    lappend shortfalls [format "tile %d,%d at (%s, %s) um: %.1f pF short of %.1f pF" $c $r $x $y [expr {$short * 1e12}] [expr {$want * 1e12}]]
  }
}
close $table
puts [format "$stage: %d tiles of %s um, target %.1f pF, room %.1f pF, placed %.1f pF, shortfall %.1f pF in %d tiles" \
  [llength $tiles] $::env(ECO4_TILE) [expr {[dict get $sums target] * 1e12}] [expr {[dict get $sums room] * 1e12}] \
  [expr {[dict get $sums placed] * 1e12}] [expr {[dict get $sums shortfall] * 1e12}] [llength $shortfalls]]
foreach line $shortfalls {
  puts "$stage: shortfall, $line"
}
foreach mode {func shift} {
  set list [lsort -real -decreasing -index 0 [dict get $bounds $mode]]
  set count 0
  foreach entry $list {
    if {[lindex $entry 0] <= 100.0 / ($::env(ECO4_DECAP_RATIO) + 1) + 1e-6} { incr count }
  }
  puts [format "$stage: charge-sharing bound in %s (estimate), %d tiles of %s pF or more switched, %d within %.1f%%" \
    $mode [llength $list] $::env(ECO4_BOUND_MIN_PF) $count [expr {100.0 / ($::env(ECO4_DECAP_RATIO) + 1)}]]
  foreach entry [lrange $list 0 2] {
    lassign $entry bound key farads alone
    puts [format "$stage:   tile %s, %.2f pF switched, bound %.2f%% of the supply, %.2f%% with its own decap alone" \
      $key $farads $bound $alone]
  }
}

# Save the layout, and the netlist without fill and decaps
save_stage $stage
write_verilog -remove_cells [concat $fill_masters $::env(ECO4_DECAP_CELLS)] $out/$design.v
puts "$stage: netlist $out/$design.v"

