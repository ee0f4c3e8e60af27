# TILE NETS
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  incr released
}
puts "tile_nets: $released nets released"
