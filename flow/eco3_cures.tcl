# Crosstalk cures on the asynchronous nets, one round

set ::clock_tree_built 1
# Time with the sign-off's cell Liberty
set ::env(SLOW_LIB_FILES) $::env(VIEW_SLOW_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(VIEW_FAST_LIB_FILES)
source flow/setup_corners.tcl
source flow/eco1_procs.tcl
source flow/eco3_procs.tcl
source $::env(LAYOUT_HOOKS)
source $::env(NOISE_HOOKS)
set block [ord::get_db_block]
set round $::env(ECO3_ROUND)
set stage_name $::env(ECO3_PASS)_cures_$round
set stage $flow_dir/$stage_name
file mkdir $stage
set added {}
set changed_nets [dict create]
set cure_tries [dict create]
set spaced [dict create]
set tree_removed {}
set tree_removed_nets {}
set run_nets {}

# Read the layout's parasitics as OpenROAD's extractor writes them (flow/eco3_extract.tcl). The router's
# own extraction, read back, hid a net that OpenROAD's extraction of the same layout names. The estimate
# is read in a session without global routes and without new routing rules, either of which hides the
# named nets from it.
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  read_spef -corner $scene $::env(ECO3_SPEF_DIR)/${design}_$corner.spef
}
lassign [noise_estimate] count worst figure
set report [open $stage/cures.txt w]
puts $report "round $round: $count named, the worst $worst at $figure of the supply"
puts "eco3_cures: round $round: $count named, the worst $worst at $figure"

# Rebuild the main clock's reset tree first, then cure the worst named net, one a round. The tries on each
# net carry over from round to round, so that a net named again gets the next cure.
set tries_file $flow_dir/$::env(ECO3_PASS)/tries.txt
if {[file exists $tries_file]} {
  set file [open $tries_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name tries is_spaced
    dict set cure_tries $name $tries
    if {$is_spaced} {
      dict set spaced $name 1
    }
  }
  close $file
}
if {$round == 0} {
  if {$::env(ECO3_REBUILD_TREE) && $::env(ECO3_PASS) eq "eco3_patch"} {
    source flow/eco3_tree.tcl
  }
} elseif {$count > 0} {
  set spaced_before [dict keys $spaced]
  lassign [cure_net $worst $round] cause cure
  if {$cure eq ""} {
    puts $report "round $round: $worst; $cause; no cure left"
    puts "eco3_cures: round $round: no cure left for $worst"
  } else {
    puts $report "round $round: $worst at $figure; $cause; cure: $cure"
    puts "eco3_cures: round $round: $cure"
  }
  set spaced [dict filter $spaced script {name flag} {expr {[lsearch -exact $spaced_before $name] < 0}}]
  set file [open $tries_file w]
  dict for {name tries} $cure_tries {
    puts $file [list $name $tries [expr {[dict exists $spaced $name] || [lsearch -exact $spaced_before $name] >= 0}]]
  }
  close $file
}
close $report

# Place the new cells with every other cell locked
if {[llength $added]} {
  set dropped [legalize_new_cells $added ECO3_FILL_[string toupper [lindex [split $::env(ECO3_PASS) _] end]]_${round}_]
  puts "eco3_cures: round $round: [llength $added] cells placed, [llength $dropped] fill cells gave way"
}
foreach {file_name names} [list added.txt $added removed.txt $tree_removed removed_nets.txt $tree_removed_nets \
    changed_nets.txt [dict keys $changed_nets] spaced_nets.txt [dict keys $spaced] run_nets.txt $run_nets] {
  set file [open $stage/$file_name w]
  puts $file [join $names \n]
  close $file
}
save_stage $stage_name
