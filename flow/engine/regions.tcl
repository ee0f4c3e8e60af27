source [file join [file dirname [info script]] plan.tcl]
plan::derive

# PLACEMENT REGIONS
# The global placer counts wire length as if the banks could be crossed
# vertically, and left to itself it puts some bank registers in another pair's
# channel or beside a tile, whose wires then climb the tile channels. Each
# pair's registers are held in their own channel. Other cells may enter these
# regions too.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc region_of {name box} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region ${name}_cells]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# PAIR CHANNELS
# A bank's own cells share the path of its macro, less the macro's last name.
set counts {}
foreach channel $plan::channels {
  lassign $channel x1 y1 x2 y2
  set group [region_of channel[llength $counts] $channel]
  set prefixes {}
  dict for {index bank} $plan::banks {
    set box [$bank getBBox]
    set middle [plan::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[plan::microns [$box xMin]] < $x1 - 1 || [plan::microns [$box xMax]] > $x2 + 1} continue
    if {abs($middle - ($y1 + $y2) / 2) > $plan::pair_channel / 2 + $plan::bank_height} continue
    lappend prefixes [string range [$bank getName] 0 [string last . [$bank getName]]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr count
      }
    }
  }
  lappend counts $count
}
puts "regions: pair channel registers $counts"
