# REVISION PAIRS
# Each revision bit has a tie cell of either value, and the metal layers join
# one of them to the bit's load. revision_pairs returns, for each bit, the cell
# that drives the load, its twin and the load's x, whichever value the bit has.
proc revision_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match u_host.u_revision.*.u_low [$inst getName]]} continue
    set twin [$block findInst [string map {.u_low .u_high} [$inst getName]]]
    if {$twin eq "NULL"} { utl::error FLW 962 "[$inst getName] has no twin" }
    set drivers {}
    foreach cell [list $inst $twin] {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
          if {$other ne $iterm} { dict set drivers $cell [lindex [$other getAvgXY] 1] }
        }
      }
    }
    if {[dict size $drivers] != 1} {
      utl::error FLW 963 "[$inst getName] and its twin drive [dict size $drivers] loads, 1 expected"
    }
    set driver [lindex [dict keys $drivers] 0]
    set other [expr {$driver eq $inst ? $twin : $inst}]
    lappend pairs [list $driver $other [dict get $drivers $driver]]
  }
  return $pairs
}
