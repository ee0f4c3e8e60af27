source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# PLACED TIMING
estimate_parasitics -placement
puts [format "placed: setup wns %.3f tns %.3f" [worst_slack -max] [total_negative_slack -max]]

# TILE PIN DIODES
source [file join [file dirname [info script]] tile_antennas.tcl]

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the congestion map shows where.
set reports $::env(REPORTS_DIR)
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/route.guide
report_wire_length -summary -global_route

# ROUTED TIMING
estimate_parasitics -global_routing
puts [format "routed: setup wns %.3f tns %.3f, hold wns %.3f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $reports/grt_setup_ends.rpt
report_checks -path_delay max -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -digits 3 > $reports/grt_hold.rpt

write_db $::env(RESULTS_DIR)/grt.odb
write_def $::env(RESULTS_DIR)/grt.def

# REGIONS
# Boxes of the pair channels and the spine, with the share of their area
# that cells fill, for the route figures.
source [file join [file dirname [info script]] plan.tcl]
plan::derive

proc cell_share {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set bbox [$inst getBBox]
    set x [plan::microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set y [plan::microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set area [expr {$area + [plan::microns [$master getWidth]] * [plan::microns [$master getHeight]]}]
  }
  return [format %.2f [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

proc json_box {box} {
  return "\[[join [lmap value $box { format %.3f $value }] ", "]\]"
}

set channels {}
foreach box $plan::channels {
  set side [expr {[lindex $box 0] < [lindex $plan::spine_box 0] ? "east" : "west"}]
  lappend channels "{\"box\": [json_box $box], \"spine_side\": \"$side\", \"cell_util_pct\": [cell_share $box]}"
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  lappend macros [json_box [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { plan::microns $value }]]
}
set regions [open $::env(RESULTS_DIR)/route_regions.json w]
puts $regions "{\"dbu\": [[ord::get_db_tech] getDbUnitsPerMicron], \"die\": [json_box $plan::die],"
puts $regions " \"spine\": {\"box\": [json_box $plan::spine_box], \"cell_util_pct\": [cell_share $plan::spine_box]},"
puts $regions " \"channels\": \[[join $channels ",\n  "]\],"
puts $regions " \"macros\": \[[join $macros ", "]\]}"
close $regions
