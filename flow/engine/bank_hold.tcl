# BANK INPUT DELAY CELLS
# What the clock advance leaves of a bank input's hold is met by one of the
# kit's delay cells, the smallest that covers the pin at both corners with the
# class margins. A pin that one cell cannot cover is left to hold repair and
# counted below.
source [file join [file dirname [info script]] bank_hold_keep.tcl]
set block [ord::get_db_block]
set sizes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc ::short_pins {pins} {
  set short {}
  foreach iterm $pins {
    set need [expr {-[::bank_room $iterm]}]
    if {$need > 0} { dict set short $iterm $need }
  }
  return $short
}

# FIRST SIZE
estimate_parasitics -placement
set pins [::bank_input_pins]
set short [::short_pins $pins]
set cells {}
dict for {iterm need} $short {
  set cell [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [sta::db_to_sta_pin $iterm] \
    -buffer_name bank_hold -net_name bank_hold_net]
  dict set cells $iterm [list $cell 0]
}
puts "bank_hold: [llength $pins] bank inputs driven, [dict size $short] short of hold with the class margins"

# LARGER SIZES
# A cell that leaves its pin short is replaced by the next size up.
for {set round 1} {$round < [llength $sizes]} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {iterm entry} $cells {
    lassign $entry inst size
    if {$size + 1 >= [llength $sizes]} continue
    if {[::bank_room $iterm] >= 0} continue
    incr size
    replace_cell $inst [lindex $sizes $size]
    dict set cells $iterm [list $inst $size]
    incr changed
  }
  puts "bank_hold: round $round, $changed cells one size up"
  if {$changed == 0} break
}

# Repair takes a buffer for a wire that it may remove, so the cells are kept.
dict for {iterm entry} $cells {
  set_dont_touch [lindex $entry 0]
}

# FIGURES
estimate_parasitics -placement
set counts {}
set left 0
dict for {iterm entry} $cells {
  lassign $entry inst size
  dict incr counts [lindex $sizes $size]
  if {[::bank_room $iterm] < 0} { incr left }
}
dict for {master count} $counts { puts "bank_hold: $count $master" }
puts "bank_hold: $left bank inputs still short of the class margins with one cell"
