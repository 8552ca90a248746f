# Output tables of a timing view

# Set loads in fF, close over the port budgets (10 and 20 fF) and sparse beyond. Delays interpolate
# within a picosecond between these points.
set port_loads {0 2.5 5 10 15 20 30 40 60 100 180}
set table_kinds {cell_rise cell_fall rise_transition fall_transition}

# Read the writer's model
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $text]} {
  error "views: $model is not in ns and pF"
}
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
  dict set templates $name [lmap {- values} [regexp -all -inline {index_\d\s*\(\s*"([^"]*)"\s*\)} $body] {split $values ,}]
}

# Split off the timing groups of the outputs
set lines {}
set groups {}
set depth 0
set pin ""
set group_depth -1
foreach line [split $text \n] {
  set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_depth >= 0} {
    dict lappend groups [expr {[dict size $groups] - 1}] $line
    incr depth $change
    if {$depth == $group_depth} {
      set group_depth -1
    }
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> name]} {
    set pin $name
    set pin_depth $depth
    set direction ""
  } elseif {$pin ne "" && $depth == $pin_depth + 1 && [regexp {^\s*direction\s*:\s*(\w+)} $line -> found]} {
    set direction $found
  } elseif {$pin ne "" && $depth == $pin_depth + 1 && [regexp {^\s*(\w+)\s*:\s*([-0-9.eE+]+)\s*;} $line -> attribute value]} {
    dict set pin_values $pin $attribute $value
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set index [dict size $groups]
    dict set groups $index [list $line]
    lappend lines [list group $index $pin]
    set group_depth $depth
    incr depth $change
    continue
  }
  lappend lines [list line $line]
  incr depth $change
  if {$pin ne "" && $depth == $pin_depth} {
    set pin ""
  }
}
if {$depth != 0 || $group_depth >= 0} {
  error "views: braces of $model do not balance"
}

# Sort clock-to-output groups, early ones with an sdf_cond
set arcs {}
foreach line $lines {
  lassign $line kind index pin
  if {$kind ne "group"} {
    continue
  }
  set body [join [dict get $groups $index] \n]
  if {![regexp {related_pin\s*:\s*"([^"]+)"} $body -> related] || ![regexp {timing_type\s*:\s*(\w+)} $body -> type]} {
    error "views: a timing group of $pin in $model has no related pin or type"
  }
  if {$type ni {rising_edge falling_edge}} {
    continue
  }
  set key [list $pin $related $type]
  set side [expr {[regexp {sdf_cond\s*:} $body] ? "min" : "max"}]
  if {[dict exists $arcs $key $side]} {
    error "views: $pin has two [expr {$side eq "min" ? "early" : "late"}] $type groups from $related in $model"
  }
  dict set arcs $key $side group $index
  foreach {- table template values} [regexp -all -inline {(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\s*\(([^;]*)\)\s*;} $body] {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
    dict set arcs $key $side $table [list $template $rows]
    foreach slew [lindex [dict get $templates $template] 0] {
      dict set slews $related $slew 1
    }
  }
}
dict for {key sides} $arcs {
  if {![dict exists $sides min] || ![dict exists $sides max]} {
    error "views: [lindex $key 0] lacks an early or a late [lindex $key 2] group from [lindex $key 1] in $model"
  }
}
puts "views: [dict size $arcs] output arcs of $model to time again"

# Check the pins against the layout's ports
dict for {key sides} $arcs {
  lassign $key pin related
  foreach name [list $pin $related] {
    if {[llength [get_ports -quiet $name]] != 1} {
      error "views: $name, a pin of $model, is no port of the layout"
    }
  }
}

# Index each output from its own capacitance up to its limit
# The view adds a pin's own capacitance to the load that its user sets, so the writer's first load is the
# pin alone and each layout load here goes into the index with that capacitance added.
dict for {key sides} $arcs {
  set pin [lindex $key 0]
  foreach attribute {rise_capacitance fall_capacitance max_capacitance} {
    if {![dict exists $pin_values $pin $attribute]} {
      error "views: $pin in $model has no $attribute"
    }
  }
  set own [dict get $pin_values $pin rise_capacitance]
  if {abs([dict get $pin_values $pin fall_capacitance] - $own) > 1e-6} {
    error "views: $pin in $model has a rise capacitance other than its fall capacitance"
  }
  set limit [expr {([dict get $pin_values $pin max_capacitance] - $own) * 1000.0}]
  set loads {}
  foreach load $port_loads {
    if {$load < $limit} {
      lappend loads $load
    }
  }
  dict set loads_of $key [concat $loads $limit]
  dict set index_of $key [list [lsort -real -unique [dict keys [dict get $slews [lindex $key 1]]]] \
    [lmap load [dict get $loads_of $key] {format %.7g [expr {$own + $load / 1000.0}]}]]
}

# Drop derates and path exceptions
# The view's user applies the derates. Path exceptions change no delay, but set_max_delay
# -ignore_clock_latency hides the clock latency of some outputs and set_false_path -hold their early paths.
unset_timing_derate
foreach from [all_clocks] {
  foreach to [all_clocks] {
    unset_path_exceptions -from $from -to $to
  }
}
suppress_message STA 1010
set_cmd_units -time ns -capacitance fF

# Time each output at every clock slew and load
set_load 0 [all_outputs]
set start [clock milliseconds]
set results {}
set points 0
foreach related [lsort -unique [lmap key [dict keys $arcs] {lindex $key 1}]] {
  set clock ""
  foreach candidate [all_clocks] {
    if {$related in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "views: no clock is defined on $related"
  }
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  foreach slew [lsort -real -unique [dict keys [dict get $slews $related]]] {
    set_input_transition $slew [get_ports $related]
    dict for {key -} $index_of {
      lassign $key pin - type
      if {[lindex $key 1] ne $related} {
        continue
      }
      set port [get_ports $pin]
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set launch [expr {$edge eq "rise" ? $rise_time : $fall_time}]
      foreach load [dict get $loads_of $key] {
        set_load $load $port
        foreach side {min max} {
          foreach output {rise fall} {
            set ends [find_timing_paths -${edge}_from $clock -${output}_to $port -path_delay $side]
            if {[llength $ends] == 0} {
              error "views: no $side path from $related to a $output at $pin, slew $slew ns, load $load fF"
            }
            set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            dict lappend results [list {*}$key $side cell_$output] [expr {$arrival - $launch}]
            dict lappend results [list {*}$key $side ${output}_transition] [get_property $port slew_${side}_$output]
          }
        }
        incr points
      }
      set_load 0 $port
    }
  }
}
puts [format "views: timed %d outputs at %d points in %.1f s" [dict size $arcs] $points [expr {([clock milliseconds] - $start) / 1000.0}]]

# Compare with the writer's delays at the pin's own load
# The writer's early groups hold these same delays within about a picosecond, so a difference beyond the
# views' 5 ps means that the tables hold another quantity.
set worst {min {0.0 none} max {0.0 none}}
dict for {key sides} $arcs {
  lassign [dict get $index_of $key] key_slews key_loads
  foreach side {min max} {
    foreach table {cell_rise cell_fall} {
      lassign [dict get $sides $side $table] template rows
      lassign [dict get $templates $template] tool_slews tool_loads
      if {abs([lindex $tool_loads 0] - [lindex $key_loads 0]) > 1e-6} {
        error "views: the writer's first load of [lindex $key 0], [lindex $tool_loads 0] pF, is not the pin's own"
      }
      set timed [dict get $results [list {*}$key $side $table]]
      foreach slew $tool_slews row $rows {
        set value [lindex $timed [expr {[lsearch -exact -real $key_slews $slew] * [llength $key_loads]}]]
        set difference [expr {abs([lindex $row 0] - $value) * 1000.0}]
        if {$difference > [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $difference "[lindex $key 0] $table at $slew ns"]
        }
      }
    }
  }
}
lassign [dict get $worst min] early early_place
lassign [dict get $worst max] late late_place
puts [format "views: at the pin's own load the writer's early delays differ from the layout's by up to %.2f ps (%s),\
  its late ones by up to %.2f ps (%s)" $early $early_place $late $late_place]
if {$early > 5.0} {
  error "views: the writer's early delays and the layout's differ by more than 5 ps, so the tables would hold another quantity"
}

# Write the tables again
set new_templates {}
dict for {key sides} $arcs {
  set index [dict get $index_of $key]
  if {![dict exists $new_templates $index]} {
    dict set new_templates $index port_table_[expr {[dict size $new_templates] + 1}]
  }
  set template [dict get $new_templates $index]
  set columns [llength [lindex $index 1]]
  foreach side {min max} {
    set kept {}
    set skip -1
    set depth 0
    foreach line [dict get $groups [dict get $sides $side group]] {
      set before $depth
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$skip >= 0} {
        if {$depth == $skip} {
          set skip -1
        }
        continue
      }
      if {$before == 1 && [regexp "^\\s*([join $table_kinds |])\\s*\\(" $line]} {
        set skip $before
        continue
      }
      lappend kept $line
    }
    regexp {^\s*} [lindex $kept 0] indent
    set tables {}
    foreach table $table_kinds {
      set values [dict get $results [list {*}$key $side $table]]
      set rows {}
      for {set first 0} {$first < [llength $values]} {incr first $columns} {
        lappend rows \"[join [lmap value [lrange $values $first [expr {$first + $columns - 1}]] {format %.5f $value}] ,]\"
      }
      lappend tables "$indent  $table\($template\) \{" " values([join $rows ",\\\n "]);" "$indent  \}"
    }
    dict set groups [dict get $sides $side group] [concat [lrange $kept 0 end-1] $tables [lrange $kept end end]]
  }
}

# Add the new templates and drop unused ones
set out {}
foreach line $lines {
  lassign $line kind value
  if {$kind eq "group"} {
    lappend out {*}[dict get $groups $value]
  } else {
    lappend out $value
  }
}
set text [join $out \n]
set last [string last "lu_table_template(" $text]
set after [expr {[string first "\}" $text $last] + 1}]
set added {}
dict for {index name} $new_templates {
  lassign $index slews loads
  append added "\n  lu_table_template($name) \{\n    variable_1 : input_net_transition;\n"
  append added "    variable_2 : total_output_net_capacitance;\n"
  append added "    index_1(\"[join $slews ,]\");\n    index_2(\"[join $loads ,]\");\n  \}"
}
set text [string range $text 0 [expr {$after - 1}]]$added[string range $text $after end]
set dropped 0
foreach name [dict keys $templates] {
  if {[regexp -all [format {\(%s\)} $name] $text] == 1} {
    regsub [format {\n\s*lu_table_template\(%s\)\s*\{[^\}]*\}} $name] $text "" text
    incr dropped
  }
}

# Replace the view once it is whole
set stream [open $view.new w]
puts -nonewline $stream $text
close $stream
file rename -force $view.new $view
puts "views: [dict size $arcs] output arcs of $view written again at up to [tcl::mathfunc::max {*}[lmap index [dict keys $new_templates] {llength [lindex $index 1]}]] loads,\
  [dict size $new_templates] templates added and $dropped dropped"
