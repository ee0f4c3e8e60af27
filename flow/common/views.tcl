# DESIGN
# Only the corner of this view is loaded, or the slow clock-to-output leaks
# into the faster views.
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# The views leave the port drivers out, since write_timing_model would count
# a driver into every arc of the block.
rename set_driving_cell set_driving_cell_in_flow
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# VIEWS
set design [[ord::get_db_block] getName]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) $::env(VIEWS_DIR)/${design}_$::env(VIEWS_CORNER).lib
if {$::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
