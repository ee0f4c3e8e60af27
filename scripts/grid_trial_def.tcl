# The engine's grid with its banks and tiles alone, for DRC of the grid before
# placement: GRID_ODB in, GRID_DEF out.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] { $net setDoNotTouch 0 }
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
puts "grid trial: $removed cells removed, [llength [$block getInsts]] blocks kept"
write_def $::env(GRID_DEF)
