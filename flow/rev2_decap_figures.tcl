# Decap figures of a finished layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DECAP_FIGURES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(DECAP_FIGURES_OUT)
file mkdir $out
set label "decap figures"

proc stop {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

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

# Tiles of one TopMetal1 strap pitch from the core's origin
set core [$block getCoreArea]
set tile [expr {round($::env(ECO4_TILE) * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $tile))}]
proc tile_of {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - [$::core xMin]) / $::tile))}]
  set row [expr {min($::tile_rows - 1, max(0, ($y - [$::core yMin]) / $::tile))}]
  return "$column $row"
}

# Decap capacitance and leakage of each master at the typical corner, from the kit's transistors
set capacitance [dict create]
set leakage [dict create]
foreach row [read_table $::env(DECAP_CAPACITANCE)] {
  if {[dict get $row corner] eq $::env(ECO4_CAPACITANCE_CORNER)} {
    dict set capacitance [dict get $row cell] [expr {[dict get $row capacitance_ff] * 1e-15}]
    dict set leakage [dict get $row cell] [expr {[dict get $row leakage_na] * 1e-9}]
  }
}
foreach name $::env(ECO4_DECAP_CELLS) {
  if {![dict exists $capacitance $name]} {
    stop "$::env(DECAP_CAPACITANCE) gives no $::env(ECO4_CAPACITANCE_CORNER) figure for $name"
  }
}

# Decap placed in each tile, and the count of each master
set placed [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $capacitance $name]} continue
  set box [$inst getBBox]
  set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr counts $name
  set sum [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0.0}]
  dict set placed $key [expr {$sum + [dict get $capacitance $name]}]
}
set total_placed [tcl::mathop::+ 0.0 {*}[dict values $placed]]
set total_leakage 0.0
dict for {name count} $counts {
  set total_leakage [expr {$total_leakage + $count * [dict get $leakage $name]}]
  puts [format "$label: %d %s, %.3f nF, %.3f uA leakage at the typical corner" $count $name \
    [expr {$count * [dict get $capacitance $name] * 1e9}] [expr {$count * [dict get $leakage $name] * 1e6}]]
}
puts [format "$label: decap %.3f nF in all, leakage %.3f uA, %.4f mW at %s V" [expr {$total_placed * 1e9}] \
  [expr {$total_leakage * 1e6}] [expr {$total_leakage * $::env(ECO4_SUPPLY) * 1e3}] $::env(ECO4_SUPPLY)]

# Index the instances by their names without the DEF's escapes, as the power tables write them
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Switched capacitance of each tile: each instance's power over V^2 f, shared among the tiles that its
# outline covers, the standard cells and the macros apart. Decaps switch nothing.
proc switched {path frequency} {
  set volts $::env(ECO4_SUPPLY)
  set cells [dict create]
  set macros [dict create]
  set macro_list {}
  set totals {cells 0.0 macros 0.0 decap 0.0}
  foreach row [read_table $path] {
    set power [dict get $row total_w]
    set name [string map {\\ {}} [dict get $row instance]]
    if {![dict exists $::instances $name]} {
      stop "$path names [dict get $row instance], which the layout lacks"
    }
    set inst [dict get $::instances $name]
    set master [$inst getMaster]
    if {[dict exists $::capacitance [$master getName]]} {
      dict set totals decap [expr {[dict get $totals decap] + $power}]
      continue
    }
    if {$power == 0} continue
    set farads [expr {$power / ($volts * $volts * $frequency)}]
    if {[$master isBlock]} {
      set kind macros
      lappend macro_list [list [$inst getName] [$master getName] $power $farads]
    } else {
      set kind cells
    }
    dict set totals $kind [expr {[dict get $totals $kind] + $farads}]
    set box [$inst getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    lassign [tile_of [$box xMin] [$box yMin]] c0 r0
    lassign [tile_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] c1 r1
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
        if {$kind eq "cells"} {
          dict set cells "$c $r" [expr {$share + ([dict exists $cells "$c $r"] ? [dict get $cells "$c $r"] : 0.0)}]
        } else {
          dict set macros "$c $r" [expr {$share + ([dict exists $macros "$c $r"] ? [dict get $macros "$c $r"] : 0.0)}]
        }
      }
    }
  }
  return [list $totals $cells $macros $macro_list]
}

lassign [switched $::env(DECAP_FIGURES_FUNC) [expr {$::env(ECO4_FUNC_MHZ) * 1e6}]] func_totals func func_macros func_list
lassign [switched $::env(DECAP_FIGURES_SHIFT) [expr {$::env(ECO4_SHIFT_MHZ) * 1e6}]] shift_totals shift shift_macros shift_list
foreach mode {func shift} {
  set totals [set ${mode}_totals]
  puts [format "$label: %s: standard cells switch %.1f pF, macros %.1f pF, decap cells draw %.4f mW" $mode \
    [expr {[dict get $totals cells] * 1e12}] [expr {[dict get $totals macros] * 1e12}] [expr {[dict get $totals decap] * 1e3}]]
}

# The functional rule: ten times each tile's standard-cell switched capacitance within one tile. ECO 4's
# allotment gives each tile its own decap first and then its neighbours', those with most to spare first.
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
  set here [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0.0}]
  set want [expr {$::env(ECO4_DECAP_RATIO) * $f}]
  dict set target $key $want
  dict set own $key [expr {min($want, $here)}]
  dict set spare $key [expr {$here - min($want, $here)}]
  dict set owed $key [expr {$want - min($want, $here)}]
}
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
  foreach neighbour [lsort -real -decreasing -index 1 $neighbours] {
    set other [lindex $neighbour 0]
    set take [expr {min([dict get $owed $key], [dict get $spare $other])}]
    dict set spare $other [expr {[dict get $spare $other] - $take}]
    dict set owed $key [expr {[dict get $owed $key] - $take}]
    if {[dict get $owed $key] <= 0} break
  }
}

# The best allotment, as a maximum flow from each tile's decap to the targets within one tile of it, in pF.
# ECO 4's order can leave a tile short while another allotment meets every target.
set graph [dict create]
set residual [dict create]
proc add_edge {from to capacity} {
  dict lappend ::graph $from $to
  dict lappend ::graph $to $from
  dict set ::residual "$from|$to" $capacity
  if {![dict exists $::residual "$to|$from"]} {
    dict set ::residual "$to|$from" 0.0
  }
}
foreach key $tiles {
  lassign $key c r
  set here [expr {[dict exists $placed $key] ? 1e12 * [dict get $placed $key] : 0.0}]
  if {$here > 0} {
    add_edge source "decap $key" $here
    foreach dc {-1 0 1} {
      foreach dr {-1 0 1} {
        set other "[expr {$c + $dc}] [expr {$r + $dr}]"
        if {[dict exists $target $other] && [dict get $target $other] > 0} {
          add_edge "decap $key" "tile $other" 1e9
        }
      }
    }
  }
  if {[dict get $target $key] > 0} {
    add_edge "tile $key" sink [expr {1e12 * [dict get $target $key]}]
  }
}
set flow 0.0
while 1 {
  set previous [dict create source {}]
  set queue [list source]
  while {[llength $queue] && ![dict exists $previous sink]} {
    set queue [lassign $queue node]
    foreach next [dict get $graph $node] {
      if {![dict exists $previous $next] && [dict get $residual "$node|$next"] > 1e-9} {
        dict set previous $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $previous sink]} break
  set path {}
  set node sink
  set bottleneck 1e9
  while {$node ne "source"} {
    set from [dict get $previous $node]
    set bottleneck [expr {min($bottleneck, [dict get $residual "$from|$node"])}]
    lappend path [list $from $node]
    set node $from
  }
  foreach edge $path {
    lassign $edge from to
    dict set residual "$from|$to" [expr {[dict get $residual "$from|$to"] - $bottleneck}]
    dict set residual "$to|$from" [expr {[dict get $residual "$to|$from"] + $bottleneck}]
  }
  set flow [expr {$flow + $bottleneck}]
}
set best_short [dict create]
foreach key $tiles {
  set want [expr {1e12 * [dict get $target $key]}]
  set met [expr {$want > 0 ? $want - [dict get $residual "tile $key|sink"] : 0.0}]
  dict set best_short $key [expr {max(0.0, ($want - $met) * 1e-12)}]
}
puts [format "$label: the best allotment gives %.2f pF of the %.2f pF that the targets ask" $flow \
  [expr {1e12 * [tcl::mathop::+ 0.0 {*}[dict values $target]]}]]

# Each tile's figures. The bound on a tile's droop shares its standard cells' switched charge with the
# decap placed within one tile of it, with no supply from the grid during the edge.
set table [open $out/tiles.tsv w]
puts $table [join {tile x_um y_um func_pf shift_pf func_macro_pf shift_macro_pf target_pf placed_pf reach_pf shortfall_pf \
  eco4_allotment_shortfall_pf func_bound_pct shift_bound_pct} "\t"]
set shortfalls {}
set greedy_shortfalls {}
set met 0
set ruled 0
set shift_bounds {}
foreach key $tiles {
  lassign $key c r
  set f [expr {[dict exists $func $key] ? [dict get $func $key] : 0.0}]
  set s [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
  set fm [expr {[dict exists $func_macros $key] ? [dict get $func_macros $key] : 0.0}]
  set sm [expr {[dict exists $shift_macros $key] ? [dict get $shift_macros $key] : 0.0}]
  set here [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0.0}]
  set want [dict get $target $key]
  set short [dict get $best_short $key]
  set greedy [expr {max(0.0, [dict get $owed $key])}]
  set near 0.0
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set other "[expr {$c + $dc}] [expr {$r + $dr}]"
      if {[dict exists $placed $other]} {
        set near [expr {$near + [dict get $placed $other]}]
      }
    }
  }
  set bound_f [expr {$f > 0 ? 100.0 * $f / ($f + $near) : 0.0}]
  set bound_s [expr {$s > 0 ? 100.0 * $s / ($s + $near) : 0.0}]
  if {$f == 0 && $s == 0 && $here == 0 && $fm == 0 && $sm == 0} continue
  set x [um [expr {[$core xMin] + $c * $tile}]]
  set y [um [expr {[$core yMin] + $r * $tile}]]
  puts $table [join [list "$c,$r" $x $y {*}[lmap value [list $f $s $fm $sm $want $here $near $short $greedy] \
    {format %.3f [expr {$value * 1e12}]}] [format %.2f $bound_f] [format %.2f $bound_s]] "\t"]
  if {$f > 0} {
    incr ruled
    if {$short > 1e-15} {
      lappend shortfalls [format "tile %d,%d at (%s, %s) um: %.2f pF short of %.2f pF" $c $r $x $y [expr {$short * 1e12}] [expr {$want * 1e12}]]
    } else {
      incr met
    }
    if {$greedy > 1e-15} {
      lappend greedy_shortfalls [format "tile %d,%d: %.2f pF" $c $r [expr {$greedy * 1e12}]]
    }
  }
  if {$s * 1e12 >= $::env(ECO4_BOUND_MIN_PF)} {
    lappend shift_bounds [list $bound_s "$c,$r" [expr {$s * 1e12}] [expr {$near * 1e12}]]
  }
}
close $table

# Macros apart
set stream [open $out/macros.tsv w]
puts $stream "instance\tmaster\tfunc_mw\tfunc_pf\tshift_mw\tshift_pf"
foreach entry [lsort -index 0 $func_list] {
  lassign $entry name master power farads
  set match [lsearch -inline -index 0 $shift_list $name]
  set shift_power [expr {$match eq "" ? 0.0 : [lindex $match 2]}]
  set shift_farads [expr {$match eq "" ? 0.0 : [lindex $match 3]}]
  puts $stream [join [list $name $master [format %.4f [expr {$power * 1e3}]] [format %.3f [expr {$farads * 1e12}]] \
    [format %.4f [expr {$shift_power * 1e3}]] [format %.3f [expr {$shift_farads * 1e12}]]] "\t"]
}
close $stream

puts [format "$label: %d tiles of %s um; the functional rule of %s times is met in %d of the %d tiles with standard cells, %d short" \
  [llength $tiles] $::env(ECO4_TILE) $::env(ECO4_DECAP_RATIO) $met $ruled [llength $shortfalls]]
foreach line $shortfalls {
  puts "$label: shortfall, $line"
}
puts "$label: ECO 4's allotment would leave [llength $greedy_shortfalls] tiles short: [join $greedy_shortfalls {, }]"
set ordered [lsort -real -decreasing -index 0 $shift_bounds]
set within 0
foreach entry $ordered {
  if {[lindex $entry 0] <= 100.0 / ($::env(ECO4_DECAP_RATIO) + 1) + 1e-6} { incr within }
}
puts [format "$label: shift bound, %d tiles of %s pF or more switched, %d within %.1f%%" [llength $ordered] \
  $::env(ECO4_BOUND_MIN_PF) $within [expr {100.0 / ($::env(ECO4_DECAP_RATIO) + 1)}]]
foreach entry [lrange $ordered 0 4] {
  lassign $entry bound key farads near
  puts [format "$label:   tile %s, %.2f pF switched, %.1f pF within one tile, bound %.2f%% of the supply" $key $farads $near $bound]
}
puts "$label: tables $out/tiles.tsv and $out/macros.tsv"
