# ROUTE STEP CLOSURE
# Two changes on the routed layout, each moving a few cells, after which the
# cells around them are legalized and only the nets of the cells that changed
# are routed again. The clock tree and every other wire stay as routed.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
set changed {}

# SLEW ON ROUTED WIRES
# Repair on global routes aims at the transition limit less SLEW_MARGIN, but
# a long net can come out slower once routed: in run SP6 a 1 mm net read
# 1.35 ns on the flow's extraction of the routed wires and 1.52 ns at
# sign-off, over the limit of 1.5 ns. Each buffer or inverter that drives a
# pin above the repair's target is made one size larger where it stands.
set target [expr {1.5 * (1 - $::env(SLEW_MARGIN) / 100.0)}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_closure.spef
read_spef $::env(RESULTS_DIR)/5_route_closure.spef
set sizes {1 2 4 8 16}
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$driver eq "" || $worst <= $target} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size] || $size == [lindex $sizes end]} {
    utl::warn FLW 981 "[$net getName] reaches [format %.3f $worst] ns, but its driver [$inst getName] ($master) has no larger size"
    continue
  }
  set larger [[ord::get_db] findMaster ${kind}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]]
  utl::info FLW 982 [format "%s reaches %.3f ns: %s %s to %s" [$net getName] $worst [$inst getName] $master [$larger getName]]
  $inst swapMaster $larger
  lappend changed $inst
  incr resized
}

# REVISION CELLS
# Each bit's unused tie cell goes against the one that drives the bit's
# load, in its row, on the side away from the load, so that a metal change
# joins it to the load with a few microns of Metal2. Both are then fixed.
# Set beside it after global placement alone, the unused cell ended up to a
# row away with other nets' Metal2 between (run SP3); fixed there before the
# tree, the pairs moved the whole tree and the flat skew (run SP7). Where
# another pair's cell stands on that side, the unused cell takes the other.
source [file join [file dirname [info script]] revision_pairs.tcl]
proc overlaps {box others} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
  }
  return 0
}
set pairs 0
set taken {}
foreach pair [revision_pairs $block] {
  set box [[lindex $pair 0] getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach pair [revision_pairs $block] {
  lassign $pair inst twin load_x
  set box [$inst getBBox]
  set width [[$twin getMaster] getWidth]
  set right [$box xMax]
  set left [expr {[$box xMin] - $width}]
  set sides [expr {$load_x < ([$box xMin] + [$box xMax]) / 2 ? [list $right $left] : [list $left $right]}]
  set x ""
  foreach side $sides {
    if {![overlaps [list $side [$box yMin] [expr {$side + $width}] [$box yMax]] $taken]} {
      set x $side
      break
    }
  }
  if {$x eq ""} { utl::error FLW 965 "[$twin getName] has no free place beside [$inst getName]" }
  lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  $twin setOrient [$inst getOrient]
  $twin setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  $twin setPlacementStatus FIRM
  lappend changed $twin
  incr pairs
}
utl::info FLW 964 "$pairs revision tie cell pairs fixed side by side"

# LEGALIZE AND ROUTE AGAIN
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_closure_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_closure_drc.rpt -verbose 1
}
utl::info FLW 983 "$resized drivers made larger, [llength [lsort -unique $changed]] cells changed, [dict size $nets] nets routed again"
