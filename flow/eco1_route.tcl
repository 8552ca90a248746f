# Route the nets whose pins changed

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco1_procs.tcl
set block [ord::get_db_block]
set stage $flow_dir/eco1_route
file mkdir $stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [string map {: -} $::env(CTS_TRUNK_LAYERS)]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Open an incremental route and mark the changed nets in it. Their pins changed in an earlier session,
# so each pin is joined again here for the router to see the change, and the old wires are taken up.
set file [open $flow_dir/eco1_patch/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental
set touched 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1_route: net $name of the patch is not in the layout"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco1_route: $touched nets to route"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt
route_and_mend eco1_route

save_stage eco1_route
