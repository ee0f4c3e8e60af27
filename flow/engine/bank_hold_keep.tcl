# BANK INPUTS OUT OF HOLD REPAIR
# The bank inputs are held by their own delay cells at the margins of their
# class, one for each corner (ENGINE_BANK_HOLD_MARGIN_SLOW and _FAST): the
# largest that sign-off read beyond this estimate on them. The checks of every
# input that meets its class margins are set aside while hold is repaired, so
# that repair adds no second cell to them. An input that one cell leaves short
# stays in repair. Sign-off times them all.
proc ::bank_margins {} {
  return [dict create slow $::env(ENGINE_BANK_HOLD_MARGIN_SLOW) fast $::env(ENGINE_BANK_HOLD_MARGIN_FAST)]
}

# Hold slack of a pin at one corner, in ns.
proc ::hold_slack {iterm scene} {
  set ends [find_timing_paths -path_delay min -to [sta::db_to_sta_pin $iterm] -scenes $scene]
  if {[llength $ends] == 0} {
    error "bank_hold: [$iterm getInst] [[$iterm getMTerm] getName] is not timed at $scene"
  }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

# Least slack beyond the class margin over both corners, in ns.
proc ::bank_room {iterm} {
  set room ""
  dict for {scene margin} [::bank_margins] {
    set left [expr {[::hold_slack $iterm $scene] - $margin}]
    if {$room eq "" || $left < $room} { set room $left }
  }
  return $room
}

# Bank inputs that a cell other than a tie cell drives.
proc ::bank_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set driven 1
        }
      }
      if {$driven} { lappend pins $iterm }
    }
  }
  return $pins
}

# DELAY CELLS ONE SIZE UP
# Repair after the tree resizes the registers and buffers in front of the
# bank inputs, so a pin that one delay cell held at the tree step may fall
# short of its class margins by the global route step. Such a cell is made
# larger in place, so that hold repair adds no second cell in front of it.
proc ::bank_cells_up {} {
  set sizes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set total 0
  for {set round 1} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach iterm [::bank_input_pins] {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match bank_hold* [$driver getName]]} continue
      set size [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size + 1 >= [llength $sizes]} continue
      if {[::bank_room $iterm] >= 0} continue
      set cell [sta::db_to_sta_inst $driver]
      unset_dont_touch $cell
      replace_cell $cell [lindex $sizes [expr {$size + 1}]]
      set_dont_touch $cell
      incr changed
    }
    incr total $changed
    if {$changed == 0} break
  }
  puts "bank_cells_up: $total delay cells one size up"
}

proc ::bank_checks {action} {
  if {$action eq "on"} {
    foreach entry $::bank_checks_off {
      lassign $entry cell clock name
      unset_disable_timing -from $clock -to $name $cell
    }
    puts "bank_checks: [llength $::bank_checks_off] bank input checks on again"
    set ::bank_checks_off {}
    return
  }
  estimate_parasitics -placement
  set ::bank_checks_off {}
  set short 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    set cell [sta::db_to_sta_inst $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set ends [find_timing_paths -path_delay min -to [sta::db_to_sta_pin $iterm]]
      if {[llength $ends] == 0} continue
      if {[::bank_room $iterm] < 0} {
        incr short
        continue
      }
      set name [[$iterm getMTerm] getName]
      set clock [string index $name 0]_CLK
      set_disable_timing -from $clock -to $name $cell
      lappend ::bank_checks_off [list $cell $clock $name]
    }
  }
  puts "bank_checks: [llength $::bank_checks_off] bank input checks set aside, $short left to hold repair"
}
