# Noise on the asynchronous nets

# Read the layout with the sign-off's Liberty and parasitics at both corners, in both modes
foreach name {CHECK_DEF CHECK_SPEF NOISE_HOOKS VIEW_SLOW_LIB_FILES VIEW_FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS SETRC_FILE} {
  if {![info exists ::env($name)]} {
    puts "noise: FAIL: $name is not set"
    exit 2
  }
}
define_corners slow fast
foreach {corner libs} [list slow $::env(VIEW_SLOW_LIB_FILES) fast $::env(VIEW_FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $::env(VIEW_SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(VIEW_FAST_LIB_FILES)
set_mode func
source $::env(SETRC_FILE)
# %s in CHECK_SPEF stands for the sign-off's corner name, %c for the flow's
foreach {scene corner short} {slow slow_1p08V_125C slow fast fast_1p32V_m40C fast shift_slow slow_1p08V_125C slow
    shift_fast fast_1p32V_m40C fast} {
  set spef [string map [list %s $corner %c $short] $::env(CHECK_SPEF)]
  puts "noise: $scene: $spef"
  read_spef -corner $scene $spef
}

# Read the estimate and judge the count
source $::env(NOISE_HOOKS)
if {[catch {noise_estimate} result]} {
  puts "noise: FAIL: the estimate did not run: $result"
  exit 2
}
lassign $result count worst figure
if {$count > 0} {
  puts "noise: FAIL: $count nets ahead of set or reset pins could flip, the worst $worst at $figure of the supply"
  exit 1
}
puts "noise: PASS: no net ahead of a set or reset pin is named in $::env(CHECK_DEF)"
