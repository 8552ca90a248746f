# Fan-in cone of the changed registers in the patched netlist

set_thread_count $::env(THREADS)
source flow/eco1_procs.tcl
set design $::env(DESIGN_NAME)
set out $::env(FLOW_DIR)/eco1_cone
file mkdir $out

# Read the patched RTL's netlist
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO1_NETLIST)
link_design $design
set block [ord::get_db_block]

# Name the source of a net: a boundary pin, a port, or the output of a cone cell
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  error "eco1_cone: net [$net getName] has no driver"
}

# Walk back from the data pins of the changed registers
set targets {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO1_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
    lappend targets $inst
  }
}
if {[llength $targets] == 0} {
  error "eco1_cone: no register matches $::env(ECO1_REGISTERS)"
}
set cone [dict create]
set leaves [dict create]
set pending {}
set roots {}
foreach inst $targets {
  set net [[$inst findITerm D] getNet]
  lappend roots [list [$inst getName] D [net_source $net]]
  lappend pending $net
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set source [net_source $net]
  if {[lindex $source 0] eq "port"} {
    dict set leaves $source 1
    continue
  }
  set driver [$block findInst [lindex $source 1]]
  if {[cone_boundary $driver]} {
    dict set leaves $source 1
    continue
  }
  if {[dict exists $cone [$driver getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} {
        error "eco1_cone: [$driver getName]/[[$iterm getMTerm] getName] is not connected"
      }
      lappend pins [list [[$iterm getMTerm] getName] [net_source $input_net]]
      lappend pending $input_net
    }
  }
  dict set cone [$driver getName] [list [[$driver getMaster] getName] $pins]
}

# Write the cone: its cells with the sources of their inputs, and the registers' data sources
set file [open $out/cone.tcl w]
puts $file "set cone_cells {"
dict for {name cell} $cone {
  puts $file "  [list [list $name {*}$cell]]"
}
puts $file "}"
puts $file "set cone_roots {"
foreach root $roots {
  puts $file "  [list $root]"
}
puts $file "}"
close $file
set register_leaves [llength [lsearch -all -index 0 [dict keys $leaves] inst]]
set port_leaves [llength [lsearch -all -index 0 [dict keys $leaves] port]]
puts "eco1_cone: [llength $targets] registers, [dict size $cone] cells, $register_leaves register pins and $port_leaves ports at its inputs"
foreach leaf [lsort [dict keys $leaves]] {
  puts "eco1_cone: input $leaf"
}
