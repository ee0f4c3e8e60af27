source [file join [file dirname [info script]] plan.tcl]
plan::derive

# TILE PIN CELLS
# A buffer that repair puts on a net into a tile lands wherever the placer finds
# room, often far below or above the pin, and the net then climbs the tile
# channel to reach it. The buffer that drives a tile input alone, and the one
# that a tile output drives alone, are moved beside the pin at its height. The
# long net behind them then turns in the spine and crosses the banks at the
# pin's height.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {$plan::tile_gap + 1.0}]
set moved 0

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc signal_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend pins $iterm
  }
  return $pins
}

dict for {index tile} $plan::tiles {
  set box [$tile getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [signal_pins $net]
    if {[llength $pins] != 2} continue
    set other [lindex $pins [expr {[lindex $pins 0] eq $iterm}]]
    set inst [$other getInst]
    if {![is_repeater $inst] || [$inst isFixed]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set step [expr {round($offset * $dbu)}]
    set x [expr {$x > $middle ? $x + $step : $x - $step - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
puts "tile_cells: $moved buffers moved beside their tile pins"
