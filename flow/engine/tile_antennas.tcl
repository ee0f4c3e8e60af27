source [file join [file dirname [info script]] plan.tcl]
plan::derive

# TILE PIN DIODES
# The router judges the long wires that cross a tile's edge only by the antenna
# areas that the tile's abstract states, which leave out the wire inside the tile.
# Each tile input gets a diode beside its pin, and each gate that a tile drives
# gets one beside that gate.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set step [expr {$plan::tile_gap + 2.0}]
set count 0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode tile_antenna_$count]
  [$inst findITerm A] connect $net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr count
}

dict for {index tile} $plan::tiles {
  set box [$tile getBBox]
  set middle [plan::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x [plan::microns $x]
    set y [plan::microns $y]
    if {[$iterm isInputSignal]} {
      set outward [expr {$x > $middle ? $step : -$step}]
      add_diode $net [expr {$x + $outward}] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        set place [[$load getInst] getLocation]
        add_diode $net [plan::microns [lindex $place 0]] [plan::microns [lindex $place 1]]
      }
    }
  }
}
puts "tile_antennas: $count diodes"

global_connect
detailed_placement
