# BANK CLOCKS
# A bank asks about 1 ns of hold on its data and mask inputs at the slow corner
# and 0.37 ns at the fast one, because its internal clock comes that long after
# its pin. Each bank is therefore clocked ahead of the registers that drive it:
# its clock pins move from their leaf of the tree to a buffer of their own, fed
# from the latest core_clk tree net that lets one delay cell hold every input
# with the class margin of each corner. The largest delay cell gives 0.57 ns
# slow and 0.24 ns fast at a bank pin, of which 0.52 and 0.21 ns are counted
# on. A floor keeps the skew over all sinks inside its bound of 0.7 ns. The
# read path into the tiles gains the same time.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [file join [file dirname [info script]] bank_hold_keep.tcl]
set margin [::bank_margins]
set cover [dict create slow 0.52 fast 0.21]
set skew_bound 0.55
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc ::iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Net that drives the driver of a tree net, if it is a core_clk tree net.
proc ::parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set up [$input getNet]
    if {[string match clknet_*core_clk [$up getName]]} { return $up }
  }
  return ""
}

# Inverters between a tree net and the clock port. The tree is built of
# inverters and buffers, so only a net of the leaf's polarity can feed a bank;
# one of the other polarity clocks it half a period off, and its timing then
# shows room where there is none (banks 10 and 11 in run SP1).
proc ::inversions {net} {
  set count 0
  while {$net ne "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match *_inv_* [[$driver getMaster] getName]]} { incr count }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $count
}

proc ::feed {buffer tree_net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $tree_net
}

proc ::bank_inputs {bank} {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Clock arrival at the bank and the largest hold need of its inputs at a corner.
proc ::bank_timing {bank scene margin} {
  set ends [find_timing_paths -path_delay min -to [::bank_inputs $bank] -scenes $scene \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "bank_clock: no hold check at [$bank getName] at $scene"
  }
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set arrival [expr {[$end target_clk_delay] * 1e9}]
  }
  return [list $arrival [expr {[dict get $margin $scene] - $worst}]]
}

# Least room over both corners: what the delay cell covers less the need.
proc ::room {bank margin cover} {
  set room ""
  foreach scene {slow fast} {
    lassign [::bank_timing $bank $scene $margin] arrival need
    set left [expr {[dict get $cover $scene] - $need}]
    if {$room eq "" || $left < $room} { set room $left }
  }
  return $room
}

# FLOOR
# No bank is clocked earlier than 0.55 ns before the latest registers (99th
# percentile) by this estimate. Routed, a bank fed from a net that the search
# below chose can come up to 0.13 ns further ahead of the registers than
# here (bank 14 in run X4: 0.590 ns here, 0.719 ns routed), so the floor
# keeps that much and 0.02 ns more inside the 0.7 ns bound
# (doc/floorplan.rst, Clocking).
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match *apb_clk* [$clock getName]]} continue
  lappend arrivals [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set latest [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
set floor [expr {$latest - $skew_bound}]
puts [format "bank_clock: registers reached by %.3f ns (99th percentile), no bank before %.3f ns" $latest $floor]

# BUFFERS
# One buffer a bank, beside its clock pins outside the bank's keep-out, first
# fed from the leaf that clocked the bank.
set buffers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm A_CLK] getNet]
  if {$leaf eq "NULL"} {
    error "bank_clock: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  lassign [::iterm_xy [$inst findITerm A_CLK]] x y
  set gap [expr {round(6 * $dbu)}]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - $gap - [$buffer_master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  set index [string map {\\ {} [ _ ] {} . _} [$inst getName]]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $leaf
  dict set buffers [$inst getName] [list $buffer [list $x $y] $leaf]
}
global_connect

# FEED
# Each bank's buffer is driven from a tap buffer beside the nearest pin of its
# feed net, so that the long wire to the bank never loads the tree. The tap
# climbs the leaf's ancestors until both corners have room. A step that takes
# the bank before the floor is made up by buffers chained beside the bank, and
# more are chained while the room stays at zero or above. A room of -0.03 ns
# left the pins of bank 7 short of the slow margin with one cell in run H8.
# Each step is timed on its own bank.
set link_master [[ord::get_db] findMaster sg13g2_buf_2]
set reach [expr {600 * $dbu}]
set chained 0

proc ::nearest_pin {net point skip} {
  lassign $point px py
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [::iterm_xy $iterm] x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $length < [lindex $nearest 0]} { set nearest [list $length $x $y] }
  }
  return [lrange $nearest 1 2]
}

proc ::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "bank_clock: [$net getName] has no driver"
}

# A buffer between the bank's buffer and what feeds it.
proc ::add_link {buffer position master name} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set feed_net [$input getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set link [odb::dbInst_create $block $master clkbuf_$name]
  lassign $position x y
  $link setLocation $x $y
  $link setPlacementStatus PLACED
  $input disconnect
  $input connect $net
  [$link findITerm A] connect $feed_net
  [$link findITerm X] connect $net
  return $link
}

proc ::remove_link {buffer link} {
  set feed_net [[$link findITerm A] getNet]
  set net [[$link findITerm X] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  odb::dbInst_destroy $link
  odb::dbNet_destroy $net
  $input connect $feed_net
}

# How much earlier the bank's clock must come, counted at the slow corner.
proc ::advance_wanted {bank margin cover} {
  set room {}
  set arrival {}
  foreach scene {slow fast} {
    lassign [::bank_timing $bank $scene $margin] at need
    dict set room $scene [expr {[dict get $cover $scene] - $need}]
    dict set arrival $scene $at
  }
  set ratio [expr {[dict get $arrival slow] / [dict get $arrival fast]}]
  set want [expr {-[dict get $room slow]}]
  set fast [expr {-[dict get $room fast] * $ratio}]
  if {$fast > $want} { set want $fast }
  return $want
}

# Buffers chained beside the bank, at most three, until its clock comes no
# earlier than the floor at the slow corner; the links and that arrival.
proc ::links_to_floor {buffer point master bank margin floor name} {
  set links {}
  estimate_parasitics -placement
  lassign [::bank_timing $bank slow $margin] arrival need
  while {$arrival < $floor && [llength $links] < 3} {
    lappend links [::add_link $buffer $point $master $name[llength $links]]
    estimate_parasitics -placement
    lassign [::bank_timing $bank slow $margin] arrival need
  }
  if {$arrival < $floor} {
    foreach link [lreverse $links] { ::remove_link $buffer $link }
    set links {}
  }
  return [list $links $arrival]
}

dict for {inst_name entry} $buffers {
  lassign $entry buffer point leaf
  set bank [$block findInst $inst_name]
  set index [string map {\\ {} [ _ ] {} . _} $inst_name]
  set tap [::add_link $buffer [::nearest_pin $leaf $point $buffer] $link_master bank_tap_$index]

  # Climb, then chain back above the floor where a step went below it. A net
  # more than 600 um away, or a step that three links cannot bring back above
  # the floor, ends the climb.
  set net $leaf
  set fed $leaf
  set polarity [expr {[::inversions $leaf] % 2}]
  set count 0
  estimate_parasitics -placement
  set room [::room $bank $margin $cover]
  while {$room < 0} {
    set up [::parent $net]
    if {$up eq "" || [llength [$up getITerms]] >= 9} break
    if {[::inversions $up] % 2 != $polarity} {
      set net $up
      continue
    }
    set position [::nearest_pin $up $point $tap]
    if {abs([lindex $position 0] - [lindex $point 0]) + abs([lindex $position 1] - [lindex $point 1]) > $reach} break
    ::feed $tap $up
    $tap setLocation {*}$position
    estimate_parasitics -placement
    lassign [::bank_timing $bank slow $margin] arrival need
    set links {}
    while {$arrival < $floor && [llength $links] < 3} {
      lappend links [::add_link $buffer $point $link_master bank_${index}_[expr {$count + [llength $links]}]]
      estimate_parasitics -placement
      lassign [::bank_timing $bank slow $margin] arrival need
    }
    if {$arrival < $floor} {
      # Back to the last net that fed the tap: the one climbed past may have
      # the other polarity.
      foreach link [lreverse $links] { ::remove_link $buffer $link }
      ::feed $tap $fed
      $tap setLocation {*}[::nearest_pin $fed $point $tap]
      estimate_parasitics -placement
      break
    }
    set net $up
    set fed $up
    incr count [llength $links]
    set room [::room $bank $margin $cover]
    if {[llength $links] > 0} break
  }

  # A climb that ends short of room goes on among the other tree nets within
  # 1.2 mm. The bank must come earlier by what it lacks at the slow corner, or
  # by what it lacks at the fast one times the ratio of the corners' arrivals,
  # whichever is more; the nets whose arrival is nearest that advance are
  # tried first. A net that takes the bank before the floor is made up by
  # buffers chained beside the bank, as in the climb. The tap beside the net
  # keeps the long wire off the tree.
  if {$room < 0 && $count == 0} {
    set current [[$tap findITerm A] getNet]
    set current_position [::nearest_pin $current $point $tap]
    set feed_arrival [get_property [sta::db_to_sta_pin [::driver_iterm $current]] arrival_max_rise]
    set want [::advance_wanted $bank $margin $cover]
    set order {}
    foreach other [$block getNets] {
      if {![string match clknet_*core_clk [$other getName]] || $other eq $current} continue
      if {[llength [$other getITerms]] >= 9 || [::inversions $other] % 2 != $polarity} continue
      set position [::nearest_pin $other $point $tap]
      if {abs([lindex $position 0] - [lindex $point 0]) + abs([lindex $position 1] - [lindex $point 1]) > 2 * $reach} continue
      set advance [expr {$feed_arrival - [get_property [sta::db_to_sta_pin [::driver_iterm $other]] arrival_max_rise]}]
      if {$advance < 0.02} continue
      lappend order [list $other [expr {abs($advance - $want)}] $position]
    }
    set best [list $current $room $current_position 0]
    set tried 0
    foreach candidate [lrange [lsort -real -increasing -index 1 $order] 0 11] {
      lassign $candidate other distance position
      incr tried
      ::feed $tap $other
      $tap setLocation {*}$position
      lassign [::links_to_floor $buffer $point $link_master $bank $margin $floor bank_${index}_s] links arrival
      if {$arrival < $floor} continue
      set trial [::room $bank $margin $cover]
      foreach link [lreverse $links] { ::remove_link $buffer $link }
      if {$trial > [lindex $best 1]} { set best [list $other $trial $position [llength $links]] }
      if {$trial >= 0} break
    }
    lassign $best net room position links
    ::feed $tap $net
    $tap setLocation {*}$position
    for {set link 0} {$link < $links} {incr link} {
      ::add_link $buffer $point $link_master bank_${index}_$count
      incr count
    }
    estimate_parasitics -placement
    set room [::room $bank $margin $cover]
    puts [format "bank_clock: %s wanted %.3f ns earlier, tried %d of %d nets, room %.3f, %d links" \
      $inst_name $want $tried [llength $order] $room $links]
  }

  # Chain while there is room to spare.
  while {$room > 0.05 && $count < 8} {
    set link [::add_link $buffer $point $link_master bank_${index}_$count]
    estimate_parasitics -placement
    set next [::room $bank $margin $cover]
    if {$next < 0} {
      ::remove_link $buffer $link
      break
    }
    set room $next
    incr count
  }
  incr chained $count
}
global_connect
puts "bank_clock: [dict size $buffers] tap buffers, $chained chain buffers"

# FIGURES
estimate_parasitics -placement
dict for {inst_name entry} $buffers {
  lassign $entry buffer point leaf
  set tap [$block findInst clkbuf_bank_tap_[string map {\\ {} [ _ ] {} . _} $inst_name]]
  set feed_net [[$tap findITerm A] getNet]
  if {[llength [$feed_net getITerms]] > 9} {
    error "bank_clock: [$feed_net getName] drives more than 8 loads"
  }
  if {[::inversions $feed_net] % 2 != [::inversions $leaf] % 2} {
    error "bank_clock: [$feed_net getName] has the other polarity than [$leaf getName]"
  }
  set bank [$block findInst $inst_name]
  set line [format "bank_clock: %-26s from %-26s" $inst_name [$feed_net getName]]
  foreach scene {slow fast} {
    lassign [::bank_timing $bank $scene $margin] arrival need
    append line [format "  %s clock %.3f need %.3f" $scene $arrival $need]
  }
  puts $line
}
