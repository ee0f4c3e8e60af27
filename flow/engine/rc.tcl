# WIRE VALUES
# Fitted to the sign-off extraction of the routed engine (runs/engine_correlation.rst),
# per micron in kohm and pF. Sign-off reads the slow corner's wires at 1.12 times
# this capacitance and the fast corner's at 0.88, with the same resistance, so
# each corner of the flow gets the same factor.
set rc_layers {
  Metal2 {0.5072e-3 0.1809e-3}
  Metal3 {0.4821e-3 0.1343e-3}
  Metal4 {0.4845e-3 0.2009e-3}
  Metal5 {0.4531e-3 0.1185e-3}
}
set rc_wire {0.475e-3 0.156e-3}
set rc_via 18.5e-3
set rc_factors {slow 1.12 fast 0.88}

foreach rc_corner [sta::corners] {
  set name [$rc_corner name]
  if {![dict exists $rc_factors $name]} {
    error "no wire capacitance factor for corner $name"
  }
  set factor [dict get $rc_factors $name]
  dict for {layer values} $rc_layers {
    lassign $values resistance capacitance
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $name -via $via -resistance $rc_via
  }
  lassign $rc_wire resistance capacitance
  set_wire_rc -corner $name -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  set_wire_rc -corner $name -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
