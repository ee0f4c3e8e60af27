# REVISION CELLS
# Each bit's unused tie cell stands in the row of the used one, against it on
# the side away from its load, so that a metal change joins it to the load
# with a few microns of Metal2. Both cells are fixed there, and the cells
# around them legalized again. After global placement alone, legalization had
# put the pairs up to a row apart, with other nets' Metal2 between them.
set block [ord::get_db_block]
set pairs 0
foreach inst [$block getInsts] {
  if {![string match u_host.u_revision.*.u_low [$inst getName]]} continue
  set twin [$block findInst [string map {.u_low .u_high} [$inst getName]]]
  if {$twin eq "NULL"} { utl::error FLW 962 "[$inst getName] has no twin" }
  set load_x ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} { set load_x [lindex [$other getAvgXY] 1] }
    }
  }
  if {$load_x eq ""} { utl::error FLW 963 "[$inst getName] drives no load" }
  set box [$inst getBBox]
  if {$load_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [$box xMax]
  } else {
    set x [expr {[$box xMin] - [[$twin getMaster] getWidth]}]
  }
  $twin setOrient [$inst getOrient]
  $twin setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  $twin setPlacementStatus FIRM
  incr pairs
}
detailed_placement
utl::info FLW 964 "$pairs revision tie cell pairs fixed side by side"
