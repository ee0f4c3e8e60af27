# REVISION CELLS
# Each revision bit's tie cells would be lost before placement: the unused one
# as dead logic, the used one to the tie fanout repair, which gives every load
# a tie cell of its own. Both are kept, with the bit's net, so that a metal
# change can move the net from one to the other.
set block [ord::get_db_block]
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match u_host.u_revision.* [$inst getName]]} { lappend revision_cells $inst }
}
if {[llength $revision_cells] != 8} {
  utl::error FLW 960 "[llength $revision_cells] revision tie cells found, 8 expected"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { $net setDoNotTouch 1 }
  }
}
utl::info FLW 961 "kept [llength $revision_cells] revision tie cells and their nets"
