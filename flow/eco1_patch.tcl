# Replace the changed registers' fan-in cone in the routed layout

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco1_procs.tcl
set block [ord::get_db_block]
set stage $flow_dir/eco1_patch
file mkdir $stage
source $flow_dir/eco1_cone/cone.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the layout's net for a source in the patched netlist: a register's output, or the net
# behind a port's input buffer
proc layout_net {source} {
  set block [ord::get_db_block]
  if {[lindex $source 0] eq "inst"} {
    set inst [$block findInst [lindex $source 1]]
    if {$inst eq "NULL"} {
      error "eco1_patch: register [lindex $source 1] is not in the layout"
    }
    set net [[$inst findITerm [lindex $source 2]] getNet]
    if {$net eq "NULL"} {
      error "eco1_patch: [lindex $source 1]/[lindex $source 2] is not connected"
    }
    return $net
  }
  set bterm [$block findBTerm [lindex $source 1]]
  if {$bterm eq "NULL"} {
    error "eco1_patch: port [lindex $source 1] is not in the layout"
  }
  set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] [net_driver [$bterm getNet]]]
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco1_patch: port [lindex $source 1] does not drive a single input buffer or delay cell"
  }
  set buffer [[lindex $loads 0] getInst]
  return [[$buffer findITerm X] getNet]
}

# Collect the old cone, from the changed registers' data pins back to the same boundary
set old_cone [dict create]
set pending {}
foreach root $cone_roots {
  set inst [$block findInst [lindex $root 0]]
  if {$inst eq "NULL"} {
    error "eco1_patch: register [lindex $root 0] is not in the layout"
  }
  lappend pending [[$inst findITerm [lindex $root 1]] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [cone_boundary [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $old_cone [$inst getName]]} {
    continue
  }
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "eco1_patch: the old cone has [dict size $old_cone] cells"

# Nets whose pins change are routed again
set changed [dict create]
proc mark_changed {net} {
  upvar changed changed
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] 1
  }
}

# Create the new cells and a net for each of their outputs
set new_cells {}
set new_nets [dict create]
set index 0
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1_patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  incr index
  dict set new_cells $name $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block eco1_net_[dict size $new_nets]]
      [$inst findITerm [$mterm getName]] connect $net
      dict set new_nets [list inst $name [$mterm getName]] $net
      mark_changed $net
    }
  }
}

# Connect the cone's inputs to its own nets or to the layout's registers and ports
proc source_net {source} {
  upvar new_nets new_nets changed changed
  if {[dict exists $new_nets $source]} {
    return [dict get $new_nets $source]
  }
  set net [layout_net $source]
  mark_changed $net
  return $net
}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set inst [dict get $new_cells $name]
  foreach pin $pins {
    lassign $pin mterm source
    [$inst findITerm $mterm] connect [source_net $source]
  }
}

# Move the registers' data pins to the new cone
foreach root $cone_roots {
  lassign $root name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source]
}

# Sweep the old cells that drive nothing now, and the nets they leave empty
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $old_cone {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed [$net getName]
        odb::dbNet_destroy $net
      } else {
        mark_changed $net
      }
    }
    set sweeping 1
  }
}
puts "eco1_patch: [dict size $new_cells] cells added, [llength $removed] removed, [dict size $old_cone] of the old cone kept"

# Start every new cell at the mean of the changed registers, then relax each toward the mean of its
# neighbours, new ones included, so that the cone gathers beside the registers that it feeds
set new_insts [dict create]
dict for {name inst} $new_cells {
  dict set new_insts [$inst getName] 1
}
set sum_x 0
set sum_y 0
foreach root $cone_roots {
  lassign [[$block findInst [lindex $root 0]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set start_x [expr {$sum_x / [llength $cone_roots]}]
set start_y [expr {$sum_y / [llength $cone_roots]}]
dict for {name inst} $new_cells {
  $inst setLocation $start_x $start_y
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
dict for {name inst} $new_cells {
  $inst setPlacementStatus PLACED
}
puts "eco1_patch: new cells start around ([expr {$start_x / 1000.0}], [expr {$start_y / 1000.0}]) um"

# Write the lists of cells and nets for the records and the next steps
set file [open $stage/added.txt w]
dict for {name inst} $new_cells {
  puts $file "[$inst getName] [[$inst getMaster] getName] $name"
}
close $file
set file [open $stage/removed.txt w]
puts $file [join $removed \n]
close $file
set file [open $stage/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
puts "eco1_patch: [dict size $changed] nets change their pins"

save_stage eco1_patch
