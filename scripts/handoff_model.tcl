# The model leaves the port drivers out, because write_timing_model would
# count a driver into every arc of the engine.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] flat_load.tcl]

# MODEL
write_timing_model -library_name mce_engine_$corner $::env(HANDOFF_LIB)
