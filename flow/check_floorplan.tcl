# Floorplan and scan check

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$::env(FLOW_INPUT)/$::env(DESIGN_NAME).odb
source $::env(FLOW_DIR)/floorplan/figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "floorplan check: pass  $text"
  } else {
    puts "floorplan check: FAIL  $text"
    incr failures
  }
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio / $::env(CORE_ASPECT_RATIO) - 1) < 0.01}] [format "die %.1f x %.1f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $ratio]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {100.0 * ($netlist_cell_area + $netlist_macro_area) / $core_area}]
judge [expr {abs($start_utilization - $::env(CORE_UTILIZATION)) < 0.5}] [format "starting utilization %.2f%% (synthesized cells and macros over the core)" $start_utilization]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan check: info  utilization now %.2f%% with the cells that layout added" [expr {100.0 * $placed_area / $core_area}]]

# Routing layers
set top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
judge [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          incr high
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "$high signal pins or wires above $::env(MAX_ROUTING_LAYER)"

# Pins by edge
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set wanted {cell_* west pkt_* east cfg_* south clk south rst_n south test_mode south scan_en south scan_in* south scan_out* south}
set misplaced {}
set test_east 0
set port_west [um [$die xMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set box [$bterm getBBox]
  set side [edge_of $box]
  set expected ""
  foreach {pattern edge} $wanted {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
  if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
    set test_east [expr {max($test_east, [um [$box xMax]])}]
  }
  if {[string match cfg_* $name] && $name ne "cfg_clk" && $name ne "cfg_rst_n"} {
    set port_west [expr {min($port_west, [um [$box xMin]])}]
  }
}
judge [expr {![llength $misplaced]}] "signal pins on their edges [join $misplaced {, }]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_reach [expr {hypot([um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - [$die xMin]}]], [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - [$die yMin]}]])}]
judge [expr {$clock_reach <= 50.0}] [format "clk %.1f um from the southwest corner" $clock_reach]
judge [expr {$test_east < $port_west}] [format "test pins end at %.1f um, west of the register port at %.1f um" $test_east $port_west]
foreach name {VDD VSS} {
  set taps 0
  set stray 0
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2" && [edge_of $box] eq "north"} {
        incr taps
      } else {
        incr stray
      }
    }
  }
  judge [expr {$taps == $::env(PDN_TAP_COUNT) && $stray == 0}] "$name has $taps TopMetal2 taps on the north edge and $stray other pins"
}

# Delay-line macros: pin edge on the spine side, bit j level across the columns
proc by_place {a b} {
  set a_box [$a getBBox]
  set b_box [$b getBBox]
  if {[$a_box xMin] != [$b_box xMin]} {
    return [expr {[$a_box xMin] < [$b_box xMin] ? -1 : 1}]
  }
  expr {[$a_box yMin] < [$b_box yMin] ? -1 : 1}
}
set line_rams [lsort -command by_place \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist" ? $inst : [continue]}}]]
judge [expr {[llength $line_rams] == 9}] "[llength $line_rams] delay-line macros"
set faced {}
foreach inst $line_rams index {0 1 2 3 4 5 6 7 8} {
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  set box [$inst getBBox]
  set side [expr {[$pin xMax] >= [$box xMax] - 1 ? "east" : [$pin xMin] <= [$box xMin] + 1 ? "west" : "other"}]
  if {$side ne [expr {$index < 3 ? "east" : "west"}]} {
    lappend faced "[$inst getName] faces $side"
  }
}
judge [expr {![llength $faced]}] "column 1 faces east, columns 2 and 3 face west [join $faced {, }]"
set uneven 0
for {set row 0} {$row < 3} {incr row} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set heights [lmap column {0 1 2} {
      set box [[[lindex $line_rams [expr {3 * $column + $row}]] findITerm "A_DOUT\[$bit\]"] getBBox]
      expr {([$box yMin] + [$box yMax]) / 2}
    }]
    if {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights] > $dbu / 2} {
      incr uneven
    }
  }
}
judge [expr {$uneven == 0}] "A_DOUT bits level across the columns, $uneven bits off"
# Macros named in MACRO_FLAT lie with their pin edge level, every other one upright
set flat_patterns [expr {[info exists ::env(MACRO_FLAT)] ? $::env(MACRO_FLAT) : {}}]
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set level [expr {[$pin xMin] > [$box xMin] + $dbu && [$pin xMax] < [$box xMax] - $dbu}]
  set planned 0
  foreach pattern $flat_patterns {
    if {[string match $pattern [$inst getName]]} {
      set planned 1
    }
  }
  if {$level != $planned} {
    lappend wrong [$inst getName]
  }
}
set planned_text [expr {[llength $flat_patterns] ? "upright but $flat_patterns level" : "upright"}]
judge [expr {![llength $wrong]}] "every macro has its pin edge $planned_text [join $wrong {, }]"

# Keep-outs: sinks within reach of the clock entry, no cell centre on a macro or its halo
set corner_x [$core xMin]
set corner_y [$core yMin]
set far 0
set farthest 0.0
set covered 0
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp)} [$master getName]]} {
    set reach [um [expr {hypot($x - $corner_x, $y - $corner_y)}]]
    set farthest [expr {max($farthest, $reach)}]
    if {$reach > $::env(SINK_REACH)} {
      incr far
    }
  }
  if {![$master isBlock]} {
    foreach macro $macro_boxes {
      if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
        incr covered
        break
      }
    }
  }
}
judge [expr {$far == 0}] [format "sinks within %.0f um of the southwest corner, farthest %.0f um, %d beyond" $::env(SINK_REACH) $farthest $far]
judge [expr {$covered == 0}] "$covered cells on a macro or its halo"

# Scan: every flop a scan flop, every test enable driven from scan_en, through buffers if repaired
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan_flops {}
set free_enables 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $name]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdf} $name]} {
    lappend scan_flops $inst
    if {![from_port [[$inst findITerm SCE] getNet] scan_en]} {
      incr free_enables
    }
  } elseif {$name eq $::env(SYNTH_CLOCK_GATE) && ![from_port [[$inst findITerm SCE] getNet] scan_en]} {
    incr free_enables
  }
}
judge [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain plain flops"
judge [expr {$free_enables == 0}] "$free_enables scan or gate test enables off scan_en"

# Chains: trace each from its scan input through the scan data pins
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dl* [[[$iterm getInst] getMaster] getName]] && $pin eq "D")} {
      return [$iterm getInst]
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        set found [next_stage [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Whether a net reaches a port, through buffers and inverters that repair may have put in
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]
          && [reaches_port [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}
set lengths {}
set ends_on_first_stage 0
set chain_with_port_clock {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set latches 0
  set seen_port_flop 0
  set mixed 0
  while {$net ne "NULL" && [set inst [next_stage $net]] ne ""} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
      incr length
      set last $inst
      set on_port_clock [expr {[clock_port $inst] eq "cfg_clk"}]
      if {$on_port_clock} {
        set seen_port_flop 1
      } elseif {$seen_port_flop} {
        set mixed 1
      }
    } elseif {[string match sg13g2_dl* $master]} {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$length > 100000} break
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    set length 0
  }
  lappend lengths $length
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    incr ends_on_first_stage
  }
  if {$seen_port_flop} {
    lappend chain_with_port_clock [list $chain $latches $mixed]
  }
}
set total [tcl::mathop::+ {*}$lengths]
judge [expr {$total == [llength $scan_flops] && [tcl::mathfunc::min {*}$lengths] > 0}] "chains hold $total of [llength $scan_flops] scan flops: $lengths"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced within one flop"
judge [expr {$ends_on_first_stage == 0}] "$ends_on_first_stage chains end on a synchronizer's first stage"
judge [expr {[llength $chain_with_port_clock] == 1 && [lindex $chain_with_port_clock 0 1] == 1 && [lindex $chain_with_port_clock 0 2] == 0}] \
  "register port flops at the end of one chain behind one lockup latch: $chain_with_port_clock"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
