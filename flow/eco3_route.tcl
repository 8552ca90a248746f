# Route one round of ECO 3

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/extract.tcl
source flow/eco1_procs.tcl
source flow/eco3_procs.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set round $::env(ECO3_ROUND)
set stage_name $::env(ECO3_PASS)_route_$round
set stage $flow_dir/$stage_name
file mkdir $stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [string map {: -} $::env(CTS_TRUNK_LAYERS)]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_names {file_name} {
  set file [open $file_name]
  set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
  close $file
  return $names
}

set corridors [read_buses_corridors]
set file [open $stage/corridors.txt w]
puts $file [join $corridors \n]
close $file

# Keep the changed nets with a pin in a corridor below the read buses
set nets {}
set corridor_nets {}
foreach name [read_names $flow_dir/$::env(ECO3_PASS)_cures_$round/changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend nets $net
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    foreach box $corridors {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        lappend corridor_nets $name
      }
    }
  }
}
set corridor_nets [lsort -unique $corridor_nets]
if {[llength $corridor_nets]} {
  route_nets_on_layers [get_nets $corridor_nets] $::env(ECO3_CORRIDOR_LAYERS)
}

# Draw the trunk's runs at twice the width and spacing on the upper layers, and the nets to space at
# twice the spacing
set block_rules [dict create]
foreach rule [$block getNonDefaultRules] {
  dict set block_rules [$rule getName] 1
}
set run_nets [read_names $flow_dir/$::env(ECO3_PASS)_cures_$round/run_nets.txt]
if {[llength $run_nets]} {
  route_nets_on_layers [get_nets $run_nets] $::env(ECO3_RUN_LAYERS)
  if {![dict exists $block_rules eco3_run]} {
    create_ndr -name eco3_run -width "[string map {- :} $::env(ECO3_RUN_LAYERS)] *2" \
      -spacing "[string map {- :} $::env(ECO3_RUN_LAYERS)] *2"
  }
  foreach name $run_nets {
    assign_ndr -ndr eco3_run -net $name
  }
}
set spaced_nets [read_names $flow_dir/$::env(ECO3_PASS)_cures_$round/spaced_nets.txt]
if {[llength $spaced_nets]} {
  if {![dict exists $block_rules eco3_spacing]} {
    create_ndr -name eco3_spacing -spacing "[string map {- :} $::env(ECO3_SPACING_LAYERS)] *2"
  }
  foreach name $spaced_nets {
    assign_ndr -ndr eco3_spacing -net $name
  }
}

# Open an incremental route, join each pin again for the router to see the change, and take up the
# old wires
global_route -start_incremental
foreach net $nets {
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  $net setDoNotTouch $net_held
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco3_route: round $round: [llength $nets] nets to route, [llength $corridor_nets] of them held to\
  $::env(ECO3_CORRIDOR_LAYERS) in the corridors"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt
route_and_mend $stage_name

# Save the routed layout ahead of extraction, which drops the router's patches
save_stage $stage_name
extract_corners $stage $design
