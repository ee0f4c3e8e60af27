source [file join [file dirname [info script]] .. common cell_view.tcl]

# DESIGN
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The ECO's area: its new nets in the first highlight colour, the nets that
# gained a branch (their base wiring included) in the second, its cells in
# the third; other wiring is left out
proc draw_eco {} {
  set block [ord::get_db_block]
  set xmin 1e12
  set ymin 1e12
  set xmax -1e12
  set ymax -1e12
  foreach name $::env(PICTURE_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "PICTURE ERROR: no cell $name"
      exit 1
    }
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
  set margin [ord::microns_to_dbu 40]
  set area [list [ord::dbu_to_microns [expr {$xmin - $margin}]] [ord::dbu_to_microns [expr {$ymin - $margin}]] \
    [ord::dbu_to_microns [expr {$xmax + $margin}]] [ord::dbu_to_microns [expr {$ymax + $margin}]]]
  cell_view {Metal1 Metal2 Metal3}
  foreach name $::env(PICTURE_NEW_NETS) { select -type Net -name $name -highlight 0 }
  foreach name $::env(PICTURE_BRANCH_NETS) { select -type Net -name $name -highlight 1 }
  foreach name $::env(PICTURE_CELLS) { select -type Inst -name $name -highlight 2 }
  save_image -area $area -width 1400 $::env(PICTURE_OUT)
}

gui::show "draw_eco; exit" false
