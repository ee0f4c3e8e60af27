# LIBRARIES AND NETLISTS
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_TILE_NETLIST)
read_verilog $::env(VIEWS_ENGINE_NETLIST)

# The router's database flattens unless told to keep the hierarchy, and every
# tile instance must keep its own path for its parasitics.
if {[info commands ord::get_db] ne ""} {
  link_design -hier mce_engine
} else {
  link_design mce_engine
}
set tile_names [lmap tile [get_cells -filter "ref_name =~ mce_tile*" *] { get_full_name $tile }]
if {[llength $tile_names] != 4} {
  puts "VIEWS ERROR: [llength $tile_names] tile instances, not 4"
  exit 1
}

# PARASITICS
proc views_parasitics {} {
  read_spef $::env(VIEWS_ENGINE_SPEF)
  foreach name $::tile_names { read_spef -path $name $::env(VIEWS_TILE_SPEF) }
}

# A driver whose net reaches no load (an open bank output) has no parasitics
# and is let pass. Any other unannotated driver stops the run.
proc views_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  set open 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      incr open
    }
  }
  puts "VIEWS annotation: [llength $loaded] loaded drivers without parasitics, $open drivers with no load"
  if {[llength $loaded]} {
    foreach name [lrange $loaded 0 9] { puts "VIEWS ERROR: no parasitics on the net of $name" }
    exit 1
  }
}
