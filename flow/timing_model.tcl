# Timing view of one corner

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# Name the functional views by corner alone, as release 1.3 did
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# Load this corner alone, since with several loaded a view can take another corner's delays. Time it with
# the sign-off run's Liberty and parasitics.
foreach lib $::env(VIEW_[string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$::env(FLOW_INPUT)/$design.odb
read_spef $::env(VIEW_SPEF)

# Constrain without the ports' driving cells, which would count into every arc of the view
set ::clock_tree_built 1
read_sdc $views/${mode}_undriven.sdc

# Write the model beside the view, or take one that is given
if {[info exists ::env(VIEW_MODEL)]} {
  set model $::env(VIEW_MODEL)
} else {
  set model $views/${name}_model.lib
  write_timing_model -library_name $name $model
}

# Time the output arcs again over the port loads, since the writer keeps few loads and puts its late arcs
# above the layout's delays
set view $views/$name.lib
source flow/view_tables.tcl
puts "views: timing view $view"
