source [file join [file dirname [info script]] plan.tcl]
plan::derive

# SUPPLY NETS
# The banks' VDD! and VDDARRAY! both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the engine's supply pins. Metal1 rails join them by stacked vias,
# which leave Metal2 to Metal5 free between the straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRIDS
# The bank's supply pins run upright on Metal4. Each gets one Metal5 strap across the
# height that all its shapes share: VDD! at the pin side, VDDARRAY! at the far side and
# VSS! between them. The straps are mirrored with the bank, and the offset places a
# strap's centre line.
proc supply_band {master pin} {
  set bottom -1e9
  set top 1e9
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set bottom [expr {max($bottom, [plan::microns [$box yMin]])}]
      set top [expr {min($top, [plan::microns [$box yMax]])}]
    }
  }
  return [list $bottom $top]
}

set bank_master [[dict get $plan::banks 0] getMaster]
set bank_height [plan::microns [$bank_master getHeight]]
set strap 3.0
foreach orientation {R0 MX} {
  set grid bank_$orientation
  define_pdn_grid -name $grid -macro -cells [$bank_master getName] -orient $orientation -voltage_domains CORE
  foreach pin {VDD! VDDARRAY! VSS!} net {VDD VDD VSS} {
    lassign [supply_band $bank_master $pin] bottom top
    set middle [expr {$orientation eq "R0" ? ($bottom + $top) / 2 : $bank_height - ($bottom + $top) / 2}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap -nets $net \
      -offset [plan::down $middle 0.01] -pitch $bank_height
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# TILE GRID
# TopMetal1 crosses the tile's Metal5 supply pins.
define_pdn_grid -name tile -macro -cells mce_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
