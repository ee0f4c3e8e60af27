# Each supply becomes one comb on Metal5: VSS straps reach a spine beyond the
# west edge of the core, VDD straps one beyond the east edge, and each strap
# stops 0.24 um (rule Mn.e) short of the other net's spine. Spines and strap
# ends lie in the die margin, where no rail runs below them and no engine
# TopMetal1 strap lies above them in either tile orientation.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]

# SIZES IN MICRONS
set spine_width 1.2
set end_gap 0.24
# The engine's TopMetal1 strap over the east end of tiles 0 and 3 spans
# 466.10 to 468.30 um, so the VSS straps run on under it and end past it.
set vss_east_end 468.54

proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

set core_left [expr {double([$core xMin]) / $micron}]
set vss_spine_left [expr {$core_left - $end_gap - $spine_width}]
set vdd_spine_left [expr {$vss_east_end + $end_gap}]
set vdd_spine_right [expr {$vdd_spine_left + $spine_width}]
set ends [dict create \
  VSS [list [dbu $vss_spine_left] [dbu $vss_east_end]] \
  VDD [list [$core xMin] [dbu $vdd_spine_right]]]
set spines [dict create \
  VSS [list [dbu $vss_spine_left] [dbu [expr {$vss_spine_left + $spine_width}]]] \
  VDD [list [dbu $vdd_spine_left] [dbu $vdd_spine_right]]]

# STRAPS DRAWN OUT
foreach name {VDD VSS} {
  set net [$block findNet $name]
  lassign [dict get $ends $name] left right
  set bottom ""
  set top ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDX] <= [$box getDY]} continue
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $metal5 $left $y1 $right $y2 STRIPE
      if {$bottom eq "" || $y1 < $bottom} { set bottom $y1 }
      if {$top eq "" || $y2 > $top} { set top $y2 }
      set strap_wire $swire
    }
  }
  if {$bottom eq ""} { error "pdn_spines: no Metal5 strap of $name" }

  # SPINE
  lassign [dict get $spines $name] x1 x2
  odb::dbSBox_create $strap_wire $metal5 $x1 $bottom $x2 $top STRIPE
}

# PINS
# Every Metal5 shape of a supply is a pin, so the engine's TopMetal1 straps
# land on each strap they cross.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
