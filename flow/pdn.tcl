# Power grid

# Join the SRAMs' array rail to the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Stack the taps, the VDD bus and the VSS bus from the north edge inwards. Wide TopMetal2 lines that run
# side by side keep 5 um apart.
set wide_space 5.0
set bus_width $::env(PDN_BUS_WIDTH)
set tap_depth $bus_width
set vdd_bus_y1 [expr {$die_y1 - $tap_depth - $wide_space}]
set vdd_bus_y0 [expr {$vdd_bus_y1 - $bus_width}]
set vss_bus_y1 [expr {$vdd_bus_y0 - $wide_space}]
set vss_bus_y0 [expr {$vss_bus_y1 - $bus_width}]

# Core grid. The TopMetal1 straps run in pairs, VSS then VDD, so that a macro that cuts one net's strap
# cuts the other's too and both rails keep the same straps from the north bus to the south edge. VSS
# leads on the columns of its taps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -spacing $::env(PDN_TM1_SPACING) -offset [expr {$::env(PDN_TM1_PITCH) / 2.0}] -starts_with GROUND \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) -pitch $::env(PDN_TM2_PITCH) \
  -offset [expr {$::env(PDN_TM2_PITCH) / 4.0}]

# Draw both supply buses along the north edge in one set, since pdngen drops a second set on the layer
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $wide_space -starts_with GROUND \
  -pitch $die_y1 -number_of_straps 1 -offset [expr {$vss_bus_y0 + $bus_width / 2.0 - $core_y0}] \
  -allow_out_of_core -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross every Metal4 supply pin of each macro with TopMetal1 straps over its body, since VDDARRAY! starts
# 45.5 um inside the pin edge. Column 2 gets few straps, because each via stack's Metal5 pad takes a track
# that column 3's read buses need on their way to the spine.
set column2 [join [lrange $line_rams 3 5] |]
define_pdn_grid -name column2 -macro -instances "^([string map {. \\. [ \\[ ] \\]} $column2])\$" -halo 0
set sparse_width [expr {[info exists ::env(PDN_MACRO_SPARSE_WIDTH)] ? $::env(PDN_MACRO_SPARSE_WIDTH) : $::env(PDN_TM1_WIDTH)}]
add_pdn_stripe -grid column2 -layer TopMetal1 -width $sparse_width -pitch $::env(PDN_MACRO_SPARSE_PITCH) \
  -offset [expr {$::env(PDN_MACRO_SPARSE_PITCH) / 4.0}]
add_pdn_connect -grid column2 -layers {Metal4 TopMetal1}
add_pdn_connect -grid column2 -layers {TopMetal1 TopMetal2}

define_pdn_grid -name macros -macro -default -halo 0
add_pdn_stripe -grid macros -layer TopMetal1 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
  -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid macros -layers {TopMetal1 TopMetal2}

pdngen

# Drop the pins that pdngen makes where straps meet the die edge, so that the taps are the only supply pins
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Add five taps per rail along the north edge. VDD's run from the edge into the VDD bus, and VSS's sit on
# a VSS strap that passes under the VDD bus to the VSS bus.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tap_half [expr {round($::env(PDN_TAP_WIDTH) / 2.0 * $dbu)}]
set edge [expr {round($die_y1 * $dbu)}]
set tap_bottom [expr {round(($die_y1 - $tap_depth) * $dbu)}]

proc tap_shape {net x y0 y1} {
  global tm2 tap_half edge tap_bottom
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $tm2 [expr {$x - $tap_half}] $y0 [expr {$x + $tap_half}] $y1 STRIPE
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tm2 [expr {$x - $tap_half}] $tap_bottom [expr {$x + $tap_half}] $edge
  $pin setPlacementStatus FIRM
}

# Find the VSS straps and the TopMetal1 to TopMetal2 via that pdngen used on the VSS bus
set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set vss_straps {}
set bus_via NULL
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1"
          && [$box yMin] >= round($vss_bus_y0 * $dbu) && [$box yMax] <= round($vss_bus_y1 * $dbu)} {
        set bus_via $via
      }
    } elseif {[$box getTechLayer] eq $tm1 && [$box yMax] == $edge} {
      lappend vss_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {$bus_via eq "NULL" || ![llength $vss_straps]} {
  error "pdn: no VSS strap or bus via found at the north edge"
}

set tap_pitch [expr {$die_x1 / $::env(PDN_TAP_COUNT)}]
set vdd_bottom [expr {round($vdd_bus_y0 * $dbu)}]
for {set k 0} {$k < $::env(PDN_TAP_COUNT)} {incr k} {
  set vdd_x [expr {round(($k + 0.25) * $tap_pitch / 0.005) * 5}]
  tap_shape $vdd $vdd_x $vdd_bottom $edge
  set wanted [expr {($k + 0.75) * $tap_pitch * $dbu}]
  set vss_x [lindex [lsort -real -index 1 [lmap x $vss_straps {list $x [expr {abs($x - $wanted)}]}]] 0 0]
  tap_shape $vss $vss_x $tap_bottom $edge
  odb::dbSBox_create [lindex [$vss getSWires] 0] $bus_via $vss_x [expr {($tap_bottom + $edge) / 2}] STRIPE
  puts [format "pdn: taps VDD at %.1f um, VSS at %.1f um" [expr {double($vdd_x) / $dbu}] [expr {double($vss_x) / $dbu}]]
}
