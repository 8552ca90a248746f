# Noise hooks

# Keep the repair's noise cures on
proc keep_noise_cures {} {
  set_signoff_parts -noise_cures 1
}

# The layout tool's noise estimate of the nets ahead of set and reset pins, as a report that changes
# nothing: every cell and net is held inside a trial, so the design repair only estimates, and the trial
# is taken back. Returns the count of nets, the worst net and its figure in parts of the supply. The
# repair names a net only once a session, and none once global routes or new routing rules are loaded,
# so the estimate is read once, first thing after the parasitics.
proc noise_estimate {} {
  if {[info exists ::noise_estimate_read]} {
    error "noise estimate: read once already in this session"
  }
  set ::noise_estimate_read 1
  set block [ord::get_db_block]
  keep_noise_cures
  if {![string match "*-noise_cures 1*" [get_signoff_parts]]} {
    error "noise estimate: the noise cures are not on ([get_signoff_parts])"
  }
  begin_trial
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  set count [llength [$block getInsts]]
  utl::teeStringBegin
  repair_design
  set text [utl::teeStringEnd]
  set changed [expr {[llength [$block getInsts]] != $count}]
  end_trial -undo
  if {$changed} {
    error "noise estimate: the design repair changed the held design"
  }
  if {![string match "*Iteration*Remaining*" $text]} {
    error "noise estimate: the design repair printed no table:\n$text"
  }
  if {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
      $text -> count worst figure]} {
    return [list $count $worst $figure]
  }
  if {[regexp {RSZ-9971} $text]} {
    error "noise estimate: a noise message that could not be read:\n$text"
  }
  return [list 0 {} {}]
}
