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

# WRITE REGISTERS BY HALF
# The network's write registers of each high index feed the four banks of
# one half. Left free, all of them stood just above the spine's middle, and
# their words made a band of overflow there (runs B2 and B3a). Those of the
# even (north) indices are held above the middle and those of the odd ones
# below it. Bit n of a register of width w is high index n / w, as mce_net
# packs them.
lassign $plan::spine_box left bottom right top
set middle [expr {($bottom + $top) / 2}]
set north [region_of write_north [list $left [expr {$middle + 100}] $right [expr {$middle + 500}]]]
set south [region_of write_south [list $left [expr {$middle - 500}] $right [expr {$middle - 100}]]]
set counts {0 0}
foreach inst [$block getInsts] {
  if {![regexp {^u_net\.wr_(data|address|low|valid|full|color|half|y_odd|z_odd)_q\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} continue
  set width [dict get {data 32 address 8 low 2 valid 1 full 1 color 1 half 1 y_odd 1 z_odd 1} $kind]
  if {($bit / $width) % 2 == 0} {
    $north addInst $inst
    lset counts 0 [expr {[lindex $counts 0] + 1}]
  } else {
    $south addInst $inst
    lset counts 1 [expr {[lindex $counts 1] + 1}]
  }
}
puts "regions: write registers north [lindex $counts 0], south [lindex $counts 1]"
