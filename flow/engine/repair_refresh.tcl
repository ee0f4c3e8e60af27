# REPAIR BUFFERS AFRESH
# Repair buffers come from placement, from the tree step and from its repair
# on global routes, each placed for the estimate of its own stage, and none is
# taken out when a later stage no longer needs it. On the database of the
# global route step of run H9, a repair run again after taking out one kind
# put back 1,455 of 1,890 rebuffer buffers, 715 of 936 load_slew buffers and
# 391 of 721 fanout buffers, and ended with no slew, load or fanout miss and
# more setup slack (make engine-repair-audit, runs/engine_bank_search.rst).
# The buffers of those kinds on the engine's own nets and its ports are
# therefore taken out before the route step's global route, whose repair
# puts back what the routes need. Buffers on a net that reaches a tile or a
# bank through buffers stay: the long runs to and from the tiles are buffered
# on global routes at the tree step so that their buffers stand beside the
# tile pins, and the bank inputs' delay cells are sized, and their checks set
# aside, with the buffers in front of them in place. Taken out too, in run
# H10, those left one bank input 0.009 ns short of hold and one tile output
# 0.18 ns over the transition limit at sign-off, and drew 598 more antenna
# cells. Tile pin buffers, hold and delay cells, the tree and every cell
# under dont_touch stay.
proc ::repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Whether a net reaches a tile or a bank through buffers and inverters, up to
# its driver or down to its loads.
proc ::reaches_block {net} {
  set seen [dict create [$net getName] 1]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "mce_tile" || [string match RM_IHPSG13_* $master]} { return 1 }
      if {![::repeater $inst]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend todo $next
      }
    }
  }
  return 0
}

# A buffer that a port drives, or that drives a port, is the port's own
# buffer: taken out, it left s_axis_tlast on logic alone (run W2).
proc ::at_port {inst} {
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
}

set names {}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  if {![regexp {^(rebuffer|load_slew|fanout|max_cap)_?\d+$} [$inst getName]]} continue
  if {[::reaches_block [[$inst findITerm A] getNet]] || [::at_port $inst]} {
    incr kept
    continue
  }
  lappend names [$inst getName]
}
# remove_buffers with no argument would take out every buffer, the tree too.
if {[llength $names] == 0} {
  error "repair_refresh: no repair buffer found"
}
set count [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}[lmap name $names { get_cells $name }]
puts "repair_refresh: [expr {$count - [llength [[ord::get_db_block] getInsts]]}] of [llength $names] repair buffers taken out, $kept kept at ports or on nets to or from tiles and banks"
