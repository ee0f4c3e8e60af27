# TILE NETS
# Timing-driven placement buffers long nets as it goes, and puts the buffers
# wherever it finds room. The nets at the tiles' signal pins are held out of it,
# so that placement repair buffers them after it and tile_cells.tcl can set those
# buffers at the pins.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mce_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    incr held
  }
}
puts "tile_nets: $held pins held"
