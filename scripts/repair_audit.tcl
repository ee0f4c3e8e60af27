# REPAIR BUFFERS: WHICH STILL SERVE
# On the database of the global route step, every repair or tile pin buffer
# of one kind is taken out, and the flow's repairs are run again with the
# flow's margins. What repair puts back is what that kind still serves; what
# it does not put back could go. Nets whose pins changed are routed again
# globally, so that the long runs are timed on their routes, as the flow
# repairs them.
#
# It runs in the flow's own session (make engine-repair-audit), which loads
# the database of the global route step with the flow's corners, wire values,
# constraints and margins. Inputs (environment): RA_KIND (rebuffer, load_slew,
# fanout, tile_pin_buffer, or none for the database as it is) and RA_OUT (one
# line of figures written). An unknown kind or a kind with no buffer stops the
# script with exit code 1 and a line starting with REPAIR AUDIT ERROR.

proc ra_fail {message} {
  puts "REPAIR AUDIT ERROR: $message"
  exit 1
}

proc ra_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { ra_fail "$name is not set" }
  return $::env($name)
}

set kind [ra_env RA_KIND]
if {$kind ni {none rebuffer load_slew fanout tile_pin_buffer}} { ra_fail "unknown kind $kind" }
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc ra_kind_of {name} {
  if {![regexp {^([A-Za-z_]+?)_?\d+$} $name -> prefix]} { return "" }
  if {$prefix eq "max_cap"} { return fanout }
  return $prefix
}

proc ra_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc ra_figures {} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.35]
  return [format "slew %d cap %d fanout %d wns %.3f tns %.1f under_margin %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] [worst_slack -max] \
    [total_negative_slack -max] [llength $ends]]
}

global_route -allow_congestion
estimate_parasitics -global_routing
set before [ra_figures]
set buffers_before [ra_buffers]

# TAKE OUT
set names {}
foreach inst [$block getInsts] {
  if {[ra_kind_of [$inst getName]] ne $kind || [$inst isDoNotTouch]} continue
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
  lappend names [$inst getName]
}
if {$kind ne "none"} {
  if {[llength $names] == 0} { ra_fail "no buffer of kind $kind" }
  global_route -start_incremental
  # remove_buffers with no argument would take out every buffer, the tree too.
  remove_buffers {*}[lmap name $names { get_cells $name }]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
set removed [expr {$buffers_before - [ra_buffers]}]
set out [ra_figures]

# REPAIR AGAIN
set buffers_out [ra_buffers]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set design_back [expr {[ra_buffers] - $buffers_out}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set timing_back [expr {[ra_buffers] - $buffers_out - $design_back}]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set after [ra_figures]

set line [format "kind %s named %d removed %d | out: %s | put back by design repair %d, by timing repair %d | after: %s | before: %s" \
  $kind [llength $names] $removed $out $design_back $timing_back $after $before]
puts "REPAIR AUDIT $line"
set file [open [ra_env RA_OUT] w]
puts $file $line
close $file
