# TopVia1 cuts that land on each tile's supply pins, by tile and net, from a
# grid or later database of the engine: COUNT_ODB, report to COUNT_OUT.
read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer TopVia1]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 4} { error "topvia count: [llength $tiles] tiles, expected 4" }

set out [open $::env(COUNT_OUT) w]
puts $out "tile\torient\tnet\tvias\tcuts"
set total 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    set cuts 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set found 0
        foreach part [$sbox getViaBoxes] {
          if {[$part getTechLayer] eq $cut_layer} { incr found }
        }
        if {!$found} continue
        incr vias
        incr cuts $found
      }
    }
    puts $out "[$inst getName]\t[$inst getOrient]\t$name\t$vias\t$cuts"
    incr total $cuts
  }
}
close $out
if {!$total} { error "topvia count: no TopVia1 cut on any tile" }
