# Clock check sessions

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set kit_ref [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set check_macros [setting CHECK_MACROS {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}]
set check_modes [setting CHECK_MODES {func=constraints/func.sdc shift=constraints/shift.sdc}]
set check_corners [setting CHECK_CORNERS {slow typ fast}]

# Parasitics name of each corner. A corner's Liberty for the cells and SRAMs is the list that sign-off reads
# (VIEW_SLOW_LIB_FILES, VIEW_TYP_LIB_FILES or VIEW_FAST_LIB_FILES, which make exports from flow/config.mk).
array set corner_views {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}

# Run one session for each mode and corner, and pass on their output
proc run_sessions {script label} {
  set failed {}
  foreach entry $::check_modes {
    lassign [split $entry =] mode sdc
    foreach corner $::check_corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_SDC) $sdc
      set ::env(CHECK_CORNER) $corner
      set session [open "|[setting CHECK_OPENROAD openroad] -no_init -no_splash -exit $script 2>@1" r]
      set passed 0
      while {[gets $session line] >= 0} {
        if {[string match "$label:*" $line] || [string match {*\[ERROR*} $line] || [string match "Error:*" $line]} {
          puts $line
          flush stdout
        }
        if {$line eq "$label: $mode $corner: PASS"} {
          set passed 1
        }
      }
      if {[catch {close $session}] || !$passed} {
        lappend failed "$mode $corner"
      }
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_SDC) ::env(CHECK_CORNER)
  if {[llength $failed]} {
    puts "$label: FAIL in [llength $failed] sessions: [join $failed {, }]"
    return 1
  }
  puts "$label: PASS"
  return 0
}

# Read the layout, one corner's views and parasitics, and one mode's constraints
proc load_session {label} {
  global kit_ref platform check_macros corner_views
  set corner $::env(CHECK_CORNER)
  if {![info exists corner_views($corner)]} {
    error "no views for the corner $corner"
  }
  set parasitics_view $corner_views($corner)
  set lib_variable VIEW_[string toupper $corner]_LIB_FILES
  if {![info exists ::env($lib_variable)] || [string trim $::env($lib_variable)] eq ""} {
    error "$lib_variable is not set, so the $corner corner has no Liberty (run the check from make)"
  }
  set def [setting CHECK_DEF build/flow/final/wellfleet_fec.def]
  set spef [string map [list %s $parasitics_view] [setting CHECK_SPEF build/signoff/wellfleet_fec/parasitics/%s.spef]]
  set sdc $::env(CHECK_SDC)

  # Read the flow's technology LEF, whose via rules the layout's generated vias name
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  set libs $::env($lib_variable)
  foreach macro $check_macros {
    lappend lefs $kit_ref/sg13g2_sram/lef/$macro.lef
  }
  foreach file [concat $lefs $libs [list $def $spef $sdc]] {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  puts "$label: $::env(CHECK_MODE) $corner: Liberty [join $libs {, }]"

  # Refuse a Liberty list that leaves out a macro, whose clock pins would then go untimed
  foreach macro $check_macros {
    if {[sta::find_liberty_cell $macro] eq "NULL"} {
      error "no Liberty in $lib_variable has the cell $macro"
    }
  }
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1
  puts "$label: $::env(CHECK_MODE) $corner: read $def, $spef and $sdc"
}

# Run a measurement, and fail the session on any error
proc measure_session {label body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "$label: $::env(CHECK_MODE) $::env(CHECK_CORNER): FAIL: $message"
    exit 1
  }
}
