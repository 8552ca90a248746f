# Macro test clock pins

# Wire values
source $::env(CTS_RC_FILE)

# Take the SRAMs' A_BIST_CLK pins off clk, so that the tree balances the registers alone and does not
# count these pins among its sinks
set test_clock_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_BIST_CLK]
  if {[$pin getNet] eq "NULL"} {
    error "[$inst getName]/A_BIST_CLK is on no net before the clock tree"
  }
  $pin disconnect
  lappend test_clock_macros $inst
}
puts "cts: [llength $test_clock_macros] macro test clock pins set aside"

# Put each A_BIST_CLK on the net of its own A_CLK, at the end of the macro branch, once that branch is
# built and padded. The clock tree stage calls add_shift_mode first thing after the macro branch, so the
# pins join there, before the repairs, and the procedure then returns to its own body.
rename add_shift_mode add_shift_mode_after_branch
proc add_shift_mode {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  foreach inst $::test_clock_macros {
    set net [[$inst findITerm A_CLK] getNet]
    if {$net eq "NULL" || $net eq $port_net} {
      error "[$inst getName]/A_CLK is not on the macro branch"
    }
    [$inst findITerm A_BIST_CLK] connect $net
  }
  puts "cts: [llength $::test_clock_macros] macro test clock pins joined to their A_CLK nets"
  rename add_shift_mode {}
  rename add_shift_mode_after_branch add_shift_mode
  add_shift_mode
}
