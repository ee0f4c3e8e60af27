# EAST EDGE, SOUTH TO NORTH
# Row inputs sit in the middle with the clock and reset among them, the
# write-back and the energy sums on either side, tables and beta at the ends.
set pin_groups {
  {scan_en test_mode scan_in* scan_out*}
  {cfg_valid cfg_addr* cfg_data*}
  {wr_valid wr_color wr_half wr_slot* wr_y* wr_z* wr_data*}
  {rd2_data*}
  {rd1_data*}
  {rd_valid rd_prime rd_color rd_half rd_slot* rd_y* rd_z* core_clk core_rst_n}
  {rd0_data*}
  {de_count* de_sum*}
  {beta_data*}
}
set pin_layer Metal3
set pin_size {1.2 0.2}  ;# um along and across the edge
set group_gap 6        ;# empty pin places between groups
set end_margin 12.0    ;# um kept free at each corner

# Ports of a pattern, bus bits in index order
proc tile_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend found [list $base $index $name]
    } else {
      lappend found [list $name -1 $name]
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }
}

set ordered {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group { lappend names {*}[tile_ports $pattern] }
  lappend ordered $names
}

# Every signal port must belong to a group
set placed [concat {*}$ordered]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { utl::error FLW 901 "port [$bterm getName] is in no pin group" }
}

# PITCH
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_ys [$grid getGridY]
set track [expr {([lindex $track_ys 1] - [lindex $track_ys 0]) / double($micron)}]
set slots [expr {[llength $placed] + $group_gap * ([llength $ordered] - 1)}]
set pitch [expr {floor(($die_top - 2 * $end_margin) / ($slots - 1) / $track) * $track}]
set first [expr {round(($die_top - $pitch * ($slots - 1)) / 2.0 / $track) * $track}]

# PLACEMENT
set slot 0
foreach names $ordered {
  foreach name $names {
    set x [expr {$die_right - [lindex $pin_size 0] / 2}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$first + $slot * $pitch}]] -pin_size $pin_size
    incr slot
  }
  incr slot $group_gap
}
utl::info FLW 902 "placed [llength $placed] pins on the east edge, pitch $pitch um"
