source [file join [file dirname [info script]] plan.tcl]
plan::derive

# TILE PIN CELLS
# A buffer that repair puts on a net into a tile lands wherever the placer finds
# room, often far below or above the pins, and the net then climbs the tile
# channel to reach them. Every tile input therefore gets a buffer of its own
# tile beside its pins, and the buffer that a tile output drives alone stands
# beside that pin. The long net behind them turns in the spine and crosses the
# banks at the pins' height.
set block [ord::get_db_block]
# Hooks are sourced inside a procedure, so the procedures below read these as globals.
set ::tile_cell_step [expr {round(($plan::tile_gap + 1.0) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set moved 0
set inserted 0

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

proc tile_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "mce_tile"} { return "" }
  return [$inst getName]
}

# Position beside a tile's pins: outside the keep-out, at their mean height.
proc beside {tile pins width height} {
  set box [$tile getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set x 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum [expr {$sum + $y}]
  }
  set y [expr {$sum / [llength $pins]}]
  set step $::tile_cell_step
  set x [expr {$x > $middle ? $x + $step : $x - $step - $width}]
  return [list $x [expr {$y - $height / 2}]]
}

# Position at the spine's edge on a tile's side, at its pins' mean height.
proc at_spine {tile pins width height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $plan::spine_box left bottom right top
  set box [$tile getBBox]
  set sum 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum [expr {$sum + $y}]
  }
  set y [expr {$sum / [llength $pins]}]
  if {[$box xMax] < $left * $dbu} {
    set x [expr {round($left * $dbu) + $::tile_cell_step}]
  } else {
    set x [expr {round($right * $dbu) - $::tile_cell_step - $width}]
  }
  return [list $x [expr {$y - $height / 2}]]
}

# BROADCAST NETS
# A net that reaches more than one tile, or a tile and other cells, gets one
# buffer for each tile, which then takes only that tile's pins. The buffer
# stands at the spine's edge at the pins' height: beside the pins, the buffers
# of tile0 and tile3 (or tile1 and tile2) share a tile channel, and the net
# between them ran its whole length (cfg_data, rd_y and rd_z in run B1). The
# clock's buffers stay beside the pins, since the tree takes their place.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set nets {}
dict for {index tile} $plan::tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set groups {}
  set others 0
  foreach pin [signal_pins $net] {
    if {[$pin isOutputSignal]} continue
    set tile [tile_of $pin]
    if {$tile eq ""} { incr others; continue }
    dict lappend groups $tile $pin
  }
  if {[dict size $groups] + $others < 2} continue
  dict for {tile pins} $groups {
    set names [lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $names] \
      -buffer_name tile_pin_buffer -net_name tile_pin_net]
    set inst [$block findInst [get_full_name $buffer]]
    set place [expr {[[[lindex $pins 0] getMTerm] getName] eq "core_clk" ? "beside" : "at_spine"}]
    lassign [$place [$block findInst $tile] $pins [$buffer_master getWidth] [$buffer_master getHeight]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr inserted
  }
}

# TILE PIN REPEATERS
dict for {index tile} $plan::tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [signal_pins $net]
    set drivers [lmap pin $pins { if {[$pin isOutputSignal]} { set pin } else continue }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set tile_pins [lmap pin $pins { if {[tile_of $pin] eq [$tile getName]} { set pin } else continue }]
    if {$driver in $tile_pins} {
      # Output: the repeater that the pin drives alone.
      if {[llength $pins] != 2} continue
      set inst [[lindex [lmap pin $pins { if {$pin ne $driver} { set pin } else continue }] 0] getInst]
    } else {
      # Input: the repeater that drives only this tile's pins.
      if {[llength $tile_pins] != [llength $pins] - 1} continue
      if {[lindex $tile_pins 0] ne $iterm} continue
      set inst [$driver getInst]
    }
    if {![is_repeater $inst] || [$inst isFixed]} continue
    if {[string match tile_pin_buffer* [$inst getName]]} continue
    set master [$inst getMaster]
    lassign [beside $tile $tile_pins [$master getWidth] [$master getHeight]] x y
    $inst setLocation $x $y
    incr moved
  }
}
puts "tile_cells: $inserted buffers inserted for tiles on shared nets, $moved buffers moved beside their tile pins"
