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
