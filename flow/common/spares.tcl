# SPARE CELLS
# The level's hook sets ::spare_full and ::spare_small, each a list of cluster
# kinds (lists of masters) taken in turn, and ::spare_full_reach_um and
# ::spare_small_reach_um. Clusters go where
# the globally placed logic lies, at logic cells chosen greedily: each next
# site is the one that brings the most cells still out of reach within it.
# Full clusters come first, and small ones fill in where no full cluster is
# near enough.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# LOGIC CELLS
# Buffers and ties are left out, as in the count of logic cells.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} continue
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $logic]} { utl::error FLW 970 "no placed logic cells to spread spare cells over" }

# The cell nearest the centroid of a list of cell indexes
proc spare_medoid {points indexes} {
  set sx 0.0
  set sy 0.0
  foreach index $indexes {
    lassign [lindex $points $index] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $indexes]}]
  set cy [expr {$sy / [llength $indexes]}]
  set best ""
  set best_distance inf
  foreach index $indexes {
    lassign [lindex $points $index] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Sites for one tier. Candidates are the medoids of squares of a quarter of
# the reach; the search keeps each candidate's last count and counts again
# only the one on top, since counts can only fall.
proc spare_sites {points reach served} {
  set squares [dict create]
  set step [expr {$reach / 4.0}]
  set bins [dict create]
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    dict lappend squares "[expr {int($x / $step)}] [expr {int($y / $step)}]" $index
    dict lappend bins "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $index
  }
  set open [lrepeat [llength $points] 1]
  foreach site $served {
    lassign $site sx sy
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] x y
      if {hypot($x - $sx, $y - $sy) <= $reach} { lset open $index 0 }
    }
  }
  set candidates {}
  foreach key [lsort [dict keys $squares]] {
    set centre [spare_medoid $points [dict get $squares $key]]
    lassign [lindex $points $centre] sx sy
    set bx [expr {int($sx / $reach)}]
    set by [expr {int($sy / $reach)}]
    set within {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $bins "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
        foreach index [dict get $bins "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
          lassign [lindex $points $index] x y
          if {hypot($x - $sx, $y - $sy) <= $reach} { lappend within $index }
        }
      }
    }
    lappend candidates [list $centre $within]
  }
  set counts {}
  for {set k 0} {$k < [llength $candidates]} {incr k} {
    set count 0
    foreach index [lindex $candidates $k 1] { incr count [lindex $open $index] }
    lappend counts [list $k $count]
  }
  set sites {}
  while {1} {
    set counts [lsort -integer -decreasing -index 1 $counts]
    lassign [lindex $counts 0] k stale
    if {$stale == 0} break
    set count 0
    foreach index [lindex $candidates $k 1] { incr count [lindex $open $index] }
    if {$count < [lindex $counts 1 1]} {
      lset counts 0 1 $count
      continue
    }
    lappend sites [lindex $points [lindex $candidates $k 0]]
    foreach index [lindex $candidates $k 1] { lset open $index 0 }
    lset counts 0 1 0
  }
  return $sites
}

set full_reach [expr {$::spare_full_reach_um * $dbu}]
set small_reach [expr {$::spare_small_reach_um * $dbu}]
set full_sites [spare_sites $logic $full_reach {}]
set small_sites [spare_sites $logic $small_reach $full_sites]

# TIE-OFFS
# Every input is tied, resets high so that the flops stay inactive, and the
# flops' and clock gate's other pins low, so that the tree builder never sees
# a spare. A tie cell takes at most eight pins, the library's fanout limit.
# Where the cluster has resets the first tie is a high one, and it takes gate
# inputs up to that limit.
proc spare_ties {block name high low} {
  set db [ord::get_db]
  set groups {}
  if {[llength $high]} {
    set fill [expr {max(0, 8 - [llength $high] % 8) % 8}]
    set high [concat $high [lrange $low 0 [expr {$fill - 1}]]]
    set low [lrange $low $fill end]
  }
  foreach {kind pins} [list tiehi $high tielo $low] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      lappend groups $kind [lrange $pins $first [expr {$first + 7}]]
    }
  }
  set ties {}
  foreach {kind pins} $groups {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_$kind] ${name}_$kind[llength $ties]]
    set net [odb::dbNet_create $block ${name}_[string map {tiehi high tielo low} $kind][llength $ties]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $pins { $iterm connect $net }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

# CLUSTERS
# A cluster's cells stand in one row from its site, for the legalizer to
# place. Gates and ties are dont_touch. Flops are not, because a dont_touch
# flop stops the tree builder; nothing in the flow removes or resizes a flop
# that drives nothing.
set ::spare_cells {}
proc spare_cluster {block name masters site} {
  set db [ord::get_db]
  set cells {}
  set high {}
  set low {}
  set clocked {}
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 971 "no master $master_name" }
    set inst_name ${name}_[string range $master_name 7 end]
    if {[$block findInst $inst_name] ne "NULL"} { append inst_name _[llength $cells] }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend cells $inst
    if {[string match sg13g2_antenna* $master_name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high $iterm
      } elseif {[$master isSequential]} {
        lappend clocked $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  set low [concat $low $clocked]
  lassign $site x y
  foreach inst [concat $cells [spare_ties $block $name $high $low]] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *lgcp* [$master getName]]} { $inst setDoNotTouch 1 }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    lappend ::spare_cells $inst
  }
}

set index 0
foreach site $full_sites {
  spare_cluster $block [format spare_f%02d $index] [lindex $::spare_full [expr {$index % [llength $::spare_full]}]] $site
  incr index
}
set index 0
foreach site $small_sites {
  spare_cluster $block [format spare_s%02d $index] [lindex $::spare_small [expr {$index % [llength $::spare_small]}]] $site
  incr index
}

# SUPPLIES
global_connect

# FIGURES
set area 0.0
foreach inst $::spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 972 "spare cells: [llength $full_sites] full clusters within $::spare_full_reach_um um,\
  [llength $small_sites] small within $::spare_small_reach_um um, [llength $::spare_cells] cells\
  of [format %.0f $area] um2 beside [llength $logic] placed cells"
