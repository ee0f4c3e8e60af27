foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Names keep the DEF's escapes, so lines are split into words and never
# read as Tcl lists.
set touched [dict create]
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 2} {
    dict set touched [lindex $words 0] [lindex $words 1]
  }
}
close $handle

# ROUTING LAYERS
# The routing layers in the ECO's list bound the route. Metal1 counts as one,
# since the global router needs a layer in each direction, so the router may
# draw wire on it too.
set routing {}
foreach name $::env(ECO_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [list [$layer getRoutingLevel] $name]
  }
}
if {[llength $routing] < 2} {
  error "the ECO's layers hold fewer than two routing layers"
}
set routing [lsort -integer -index 0 $routing]
set bottom [lindex $routing 0 1]
set top [lindex $routing end 1]
puts "eco: routing on $bottom to $top"

# HELD NETS
# The router moves wires of nets that it does not route, FIXED or not, so
# every net that the ECO leaves alone becomes special, its wires turned into
# special shapes that the router treats as obstructions.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held with $held_shapes shapes"

# TOUCHED NETS
set routed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the patched design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$pins >= 2} {
    lappend routed $name
  }
}
puts "eco: [llength $routed] of [dict size $touched] touched nets to route"

set cells [llength [$block getInsts]]

# ROUTE
set_routing_layers -signal $bottom-$top
global_route -critical_nets_percentage 0 -verbose
file delete -force $::env(ECO_DRC)
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_DRC) -verbose 1

if {[llength [$block getInsts]] != $cells} {
  error "the route added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# CHECKS OF THE TOUCHED NETS
set antenna 0
foreach name $routed {
  set count [check_antennas -net $name]
  puts "eco: $name antenna violations $count"
  incr antenna $count
}

# The router reports what is left in the regions that it routed. Every
# violation there fails the ECO, and those that name a touched net are
# counted apart.
if {![file exists $::env(ECO_DRC)]} {
  error "the router wrote no violation report"
}
set drc 0
set drc_touched 0
set handle [open $::env(ECO_DRC)]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  } elseif {[string match "srcs:*" [string trim $line]]} {
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string match "net:*" $source] && [dict exists $touched [string range $source 4 end]]} {
        incr drc_touched
        break
      }
    }
  }
}
close $handle
puts "eco: antenna violations $antenna, router violations $drc ($drc_touched on touched nets)"

set handle [open $::env(ECO_COUNTS) w]
puts $handle "{\"antenna\": $antenna, \"drc\": $drc, \"drc_touched\": $drc_touched, \"routed\": [llength $routed]}"
close $handle

# ROUTED DEF
# Only the touched nets are taken from this DEF. The held nets go back to
# plain nets without wires first, because the DEF writer cannot express some
# of their shapes as special wires.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)

if {$antenna > 0 || $drc > 0} {
  error "$antenna antenna and $drc router violations remain"
}
