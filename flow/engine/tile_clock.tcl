# TILE CLOCK PINS
# The tile pin buffer that placement put on core_clk ahead of each tile's own
# tree root leaves the tiles' registers about 0.1 ns later than the engine's.
# Once the tree is built it is taken out, and the root is fed from the leaf.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match tile_pin_buffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {![string match clknet_* [$input getName]]} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "tile_clock: $removed tile pin buffers taken off the clock"
