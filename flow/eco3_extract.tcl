# Parasitics of an ECO 3 round

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract at the nominal corner and scale the capacitance for the slow and fast corners, as the flow's
# own extraction does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set folder $::env(EXTRACT_DIR)
set design $::env(DESIGN_NAME)
file mkdir $folder
write_spef $folder/${design}_typ.spef
set file [open $folder/${design}_typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $folder/${design}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
}
puts "eco3_extract: parasitics of $::env(EXTRACT_DEF) in $folder"
