source [file join [file dirname [info script]] views_flat.tcl]

# CONSTRAINTS
# The model leaves the port drivers out, because write_timing_model would
# count a driver into every arc of the engine. The port delays follow the
# mean clock arrival, so the parasitics are read ahead of the constraints, and
# once more after them, since set_load is timed wrongly until they are.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

views_parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
views_parasitics
views_annotation

# MODEL
write_timing_model -library_name mce_engine_$::env(VIEWS_CORNER) $::env(VIEWS_LIB)
puts "VIEWS model $::env(VIEWS_LIB)"
