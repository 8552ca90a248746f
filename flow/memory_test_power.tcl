# Power of each memory test step from its sampled activity

set_thread_count $::env(THREADS)
set out $::env(MEMORY_POWER_OUT)
file mkdir $out

proc stop {message} {
  puts "memory power: FAIL, $message"
  exit 1
}

# Read the Liberty of the power corner. The SRAMs' clock-pin energy must already be taken out, since the
# counted energy takes its place, and their read arcs become combinational, as in the shift power script.
file mkdir $out/liberty
foreach lib $::env(MEMORY_POWER_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {[regexp {\mmemory\s*\(} $text]} {
    if {![regexp -indices {\mpin\s*\(\s*A_CLK\s*\)} $text clock_pin]} {
      stop "$lib has no pin A_CLK"
    }
    set body [string range $text [lindex $clock_pin 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
      set body [string range $body 0 [lindex $next 0]]
    }
    if {[regexp {(rise|fall)_power[^\{]*\{\s*values\s*\(\s*"?[-+0-9.eE]*[1-9]} $body]} {
      stop "$lib gives A_CLK an energy, which the counted energy would add to"
    }
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    set lib $out/liberty/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "memory power: $arcs read arcs made combinational in $lib"
  }
  read_liberty $lib
}

# Read the layout and its parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MEMORY_POWER_DEF)
puts "memory power: layout $::env(MEMORY_POWER_DEF), [llength [[ord::get_db_block] getInsts]] instances"
read_spef $::env(MEMORY_POWER_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation count"
}
if {$partial} {
  stop "$partial drivers lack some parasitics, so the parasitics are of another layout"
}
puts "memory power: parasitics $::env(MEMORY_POWER_SPEF), $unannotated drivers without them"

# Constrain the mode, then clear the clocks and the case analysis, so that every pin takes the sample's
# own activity, and read the parasitics again, which the cleared clock network drops
read_sdc $::env(MEMORY_POWER_SDC)
delete_clock -all
unset_case_analysis [all_inputs]
sta::network_changed_non_sdc
read_spef $::env(MEMORY_POWER_SPEF)

# Index the signal nets' pins and input ports by the nets' plain names
set targets {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
  dict set targets [string map {\\ {}} [get_full_name $net]] [list [get_pins -quiet -of_objects $net] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
}
puts "memory power: [dict size $targets] signal nets in the layout"

# Read one sample file into a dictionary of toggles and high time, with its length
proc read_sample {path} {
  set stream [open $path]
  set header {}
  set rows {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^#\s*(\w+)\s+(\S+)\s*$} $line -> key value]} {
      dict set header $key $value
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is entier -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
      close $stream
      stop "$path line $number cannot be read: $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 2]
  }
  close $stream
  if {![dict exists $header from_ns] || ![dict exists $header to_ns]} {
    stop "$path has no from_ns or to_ns line"
  }
  return [list [expr {[dict get $header to_ns] - [dict get $header from_ns]}] $rows]
}

# Power of each step: set every net's activity from its sample, then take the design's groups
set groups {total sequential combinational clock macro pad}
set scene [sta::cmd_scene]
set list [open $::env(MEMORY_POWER_STEPS)]
gets $list
set table [open $out/steps_power.tsv w]
puts $table [join [list file {*}[lmap group $groups {format %s_w $group}]] \t]
set count 0
while {[gets $list line] >= 0} {
  set path [lindex [split $line \t] 0]
  lassign [read_sample $path] length_ns rows
  if {$length_ns <= 0 || [dict size $rows] != [dict size $targets]} {
    stop "$path holds [dict size $rows] nets over $length_ns ns, the layout [dict size $targets] nets"
  }
  dict for {name target} $targets {
    if {![dict exists $rows $name]} {
      stop "$path has no row for $name"
    }
    lassign [dict get $rows $name] toggles high_ns
    if {$high_ns < 0 || $high_ns > $length_ns * 1.0001} {
      stop "$name is high for $high_ns ns of a $length_ns ns window in $path"
    }
    set density [expr {$toggles / $length_ns}]
    set duty [expr {min(1.0, $high_ns / $length_ns)}]
    lassign $target pins ports
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    if {[llength $ports]} {
      set_power_activity -input_ports $ports -density $density -duty $duty
    }
  }
  set power [sta::design_power $scene]
  if {[llength $power] != 4 * [llength $groups]} {
    stop "the timer gave [llength $power] figures for the design, not four for each of $groups"
  }
  set values {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend values [lindex $power [expr {4 * $index + 3}]]
  }

  # Hold the groups to the total, which also shows that they come in the order read. The timer adds in
  # single precision, so they agree to a part in 10,000.
  set parts [tcl::mathop::+ {*}[lrange $values 1 end]]
  if {abs($parts - [lindex $values 0]) > 1e-4 * [lindex $values 0]} {
    stop "the groups add up to $parts W, not the total [lindex $values 0] W"
  }
  puts $table [join [list $path {*}$values] \t]
  flush $table
  incr count
  puts [format "memory power: %s, %.4f mW, macros %.4f mW" $path [expr {1e3 * [lindex $values 0]}] \
    [expr {1e3 * [lindex $values 4]}]]
}
close $list
close $table
puts "memory power: $count steps in $out/steps_power.tsv"
puts "memory power: done"
