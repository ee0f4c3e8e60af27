source [file join [file dirname [info script]] plan.tcl]
plan::derive

# TILES
dict for {index inst} $plan::tiles {
  lassign [dict get $plan::tile_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# BANKS
dict for {index inst} $plan::banks {
  lassign [dict get $plan::bank_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A bank keeps 10 um free on its three plain sides and a narrow gap at its pins,
# so that the pair's registers sit right at the pins. A tile keeps a gap all round.
proc keep_out {inst left bottom right top} {
  lassign $plan::core core_left core_bottom core_right core_top
  set box [$inst getBBox]
  set x1 [expr {max($core_left, [plan::microns [$box xMin]] - $left)}]
  set y1 [expr {max($core_bottom, [plan::microns [$box yMin]] - $bottom)}]
  set x2 [expr {min($core_right, [plan::microns [$box xMax]] + $right)}]
  set y2 [expr {min($core_top, [plan::microns [$box yMax]] + $top)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

dict for {index inst} $plan::banks {
  set halo $plan::halo
  set side $plan::side_halo
  set gap $plan::pin_gap
  if {[$inst getOrient] eq "R0"} {
    keep_out $inst $side $gap $side $halo
  } else {
    keep_out $inst $side $halo $side $gap
  }
}

dict for {index inst} $plan::tiles {
  set gap $plan::tile_gap
  keep_out $inst $gap $gap $gap $gap
}

# TILE CHANNELS
# Buffers that the placer put into a tile channel turned a net to the tile at its
# driver's height, so that the net climbed the channel to its pin and overflowed
# it. Cells are kept out of the channel but for a strip beside the tile's gap,
# which holds the pin diodes and the buffers at the pins.
foreach box $plan::tile_channels {
  create_blockage -region $box
}
