# Delays of one corner

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# Load this corner alone, with the sign-off run's Liberty and parasitics
foreach lib $::env(VIEW_[string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$::env(FLOW_INPUT)/$design.odb
read_spef $::env(VIEW_SPEF)

# Drive and load the ports as the sign-off does. The file sets no clock and no case analysis, so that every
# arc of both modes gets a delay and the clock nets keep their propagated slews.
read_sdc $::env(SDF_PORTS)

# Write minimum, typical and maximum delays with the cells' timing checks
set sdf $::env(VIEW_SDF)
write_sdf -divider / -digits 4 -include_typ -no_timestamp {*}$::env(SDF_TOOL_ARGS) $sdf.new
file rename -force $sdf.new $sdf
puts "views: delays $sdf, [file size $sdf] bytes"
