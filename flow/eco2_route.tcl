# Route the nets of the clock entry and the reset tree

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup.tcl
source flow/eco1_procs.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set stage $flow_dir/eco2_route
file mkdir $stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [string map {: -} $::env(CTS_TRUNK_LAYERS)]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The spine and the channel between the macro columns, whose Metal4 and Metal5 tracks carry the read
# buses
set corridors {}
foreach {left right} {0 5 3 8} {
  set left_box [[$block findInst u_time_deint.u_line_ram$left.u_macro] getBBox]
  set right_box [[$block findInst u_time_deint.u_line_ram$right.u_macro] getBBox]
  lappend corridors [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$right_box yMax]]
}
set file [open $stage/corridors.txt w]
puts $file [join $corridors \n]
close $file

proc in_corridor {x y} {
  foreach box $::corridors {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# Keep nets with a pin in a corridor below Metal4, and lift the reset tree's long runs to Metal4 and
# Metal5, whose wires have a third of the resistance
set file [open $flow_dir/eco2_patch/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set corridor_nets {}
set run_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_route: net $name of the patch is not in the layout"
  }
  set in_corridor 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[in_corridor $x $y]} {
      set in_corridor 1
    }
  }
  if {$in_corridor} {
    lappend corridor_nets $name
  } elseif {[regexp {^reset_.*_(feed|run_[0-9]+)_net$} $name]} {
    lappend run_nets $name
  }
}
if {[llength $corridor_nets]} {
  route_nets_on_layers [get_nets $corridor_nets] $::env(ECO2_CORRIDOR_LAYERS)
}
# Give the runs twice the width and spacing, which halves their resistance and their coupling to
# neighbours whose switching could otherwise pulse a reset
if {[llength $run_nets]} {
  route_nets_on_layers [get_nets $run_nets] $::env(ECO2_RUN_LAYERS)
  create_ndr -name reset_run -width "[string map {- :} $::env(ECO2_RUN_LAYERS)] *2" -spacing "[string map {- :} $::env(ECO2_RUN_LAYERS)] *2"
  foreach name $run_nets {
    assign_ndr -ndr reset_run -net $name
  }
}
puts "eco2_route: [llength $corridor_nets] nets with a pin in the corridors on $::env(ECO2_CORRIDOR_LAYERS),\
  [llength $run_nets] long runs on $::env(ECO2_RUN_LAYERS)"

# Open an incremental route, join each pin again for the router to see the change, and take up the
# old wires
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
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
puts "eco2_route: [llength $names] nets to route"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt

route_and_mend eco2_route

save_stage eco2_route
