# Timing repair after an ECO

source flow/setup_corners.tcl
source flow/reports.tcl
source flow/extract.tcl
source flow/eco1_procs.tcl
set block [ord::get_db_block]
set stage $flow_dir/$eco_stage
file mkdir $stage

# Save the routed layout ahead of extraction, which drops the router's patches
save_stage $eco_stage

# Time the routed wires
extract_corners $stage $design
report_scenes extracted

# Repair only what breaks a limit or misses a margin on the extracted layout. Cells stay where they are
# and the clock tree is left alone, so that the repair adds or sizes cells and nothing else moves.
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [string map {: -} $::env(CTS_TRUNK_LAYERS)]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Only the ECO's own cells may be sized, since a larger cell among locked neighbours would move
set file [open $eco_added]
set added [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set added [lindex $line 0] 1
}
close $file
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Apply the ECO's own repair settings, then buffer the nets that break the cells' fanout, slew or load
# limits
foreach command $eco_repair_settings {
  {*}$command
}
repair_design

repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_last_gasp {*}$::env(ECO_REPAIR_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp {*}$::env(ECO_REPAIR_TOOL_ARGS)
foreach inst $held {
  $inst setDoNotTouch 0
}

# Legalize what the repair added or sized, and take up the wires on its nets
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $name
  }
}
set changed_nets [dict create]
if {[llength $changed_insts] > 0} {
  legalize_new_cells $changed_insts $eco_fill_prefix
  foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "$eco_stage: [llength $changed_insts] cells added or sized, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt
set rounds 0
if {[dict size $changed_nets] > 0} {
  set rounds [route_and_mend $eco_stage]
}

foreach {file_name names} [list changed.txt $changed_insts changed_nets.txt [dict keys $changed_nets]] {
  set file [open $stage/$file_name w]
  puts $file [join $names \n]
  close $file
}
if {[llength $changed_insts] > 0 || $rounds > 0} {
  save_stage $eco_stage
}
