# INPUTS
# A missing file stops the run here, before any figure is printed.
proc flat_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file isfile $path]} {
      puts "FLAT ERROR: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

set corner $::env(FLAT_CORNER)
set tile_netlist [flat_file FLAT_TILE_NETLIST]
set tile_spef [flat_file FLAT_TILE_SPEF]
set engine_netlist [flat_file FLAT_ENGINE_NETLIST]
set engine_spef [flat_file FLAT_ENGINE_SPEF]
set sdc [flat_file FLAT_SDC]

# LIBRARIES
# Only this corner's Liberty is loaded, so that no clock-to-output of another
# corner leaks into the figures.
foreach lib [flat_file FLAT_LIBS] { read_liberty $lib }
foreach lef [flat_file FLAT_LEFS] { read_lef $lef }

# NETLISTS
# The engine netlist instantiates mce_tile, whose module comes from the tile's
# own netlist. The hierarchy is kept so that each tile instance takes the
# tile's parasitics under its own path.
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design -hier mce_engine

set tiles [get_cells -filter "ref_name =~ mce_tile*" *]
if {[llength $tiles] == 0} {
  puts "FLAT ERROR: no mce_tile instance in $engine_netlist"
  exit 1
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
puts "FLAT tiles: $tile_names"

# PARASITICS
# Read before the constraints, since the port delays follow the mean clock
# arrival, and again after them, because set_load is timed wrongly until the
# parasitics are read once more. A tile scan_out that feeds the next tile
# scan_in puts two tile nets on one flat net, and their parasitics are summed.
proc flat_parasitics {} {
  global engine_spef tile_spef tile_names
  read_spef $engine_spef
  foreach name $tile_names { read_spef -path $name $tile_spef }
}
flat_parasitics

# CONSTRAINTS
# The timer's defaults for these checks have changed between versions, and
# sign-off runs with both on.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
flat_parasitics

# ANNOTATION
# A driver without parasitics whose net reaches no load (an open bank output,
# a tie cell that lost its load) is counted apart and does not fail the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "FLAT ERROR: cannot read the parasitic annotation report"
  exit 1
}
set unannotated {}
set dangling {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    puts "FLAT ERROR: the annotation report names $name, which is no pin"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} { lappend unannotated $name } else { lappend dangling $name }
}
puts "FLAT annotation: [llength $unannotated] loaded drivers without parasitics, [llength $dangling] drivers with no load"

if {[llength $unannotated]} {
  foreach name [lrange $unannotated 0 19] { puts "FLAT ERROR: no parasitics on the net of $name" }
  puts "FLAT ERROR: [llength $unannotated] loaded nets are unannotated in a routed run"
  exit 1
}
