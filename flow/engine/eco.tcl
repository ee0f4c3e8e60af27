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

# A branch net keeps its wiring, and only its tap pin and new pins are routed.
set branches [dict create]
set handle [open $::env(ECO_BRANCHES)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 3} {
    dict set branches [lindex $words 0] [lrange $words 1 end]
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

# WIRE SHAPES
# A net's wire as a list of vias (via, x, y) and segments (layer and box).
proc wire_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $items
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend items [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $items
}

# A net's wires as special shapes of the same net.
proc wire_to_special {net} {
  set items [wire_items $net]
  if {![llength $items]} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
  }
  odb::dbWire_destroy [$net getWire]
  return [llength $items]
}

# HELD NETS
# The router moves wires of nets that it does not route, FIXED or not, so
# every net that the ECO leaves alone becomes special, its wires turned into
# special shapes that the router treats as obstructions.
set held {}
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [$net isSpecial]} continue
  incr held_shapes [wire_to_special $net]
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held with $held_shapes shapes"

# BRANCH NETS
# The base wiring becomes special shapes of the net itself, so the router
# connects to it as its own metal, and the pins that the base wiring already
# reaches leave the net until the route is written.

# The tap is the base via on the tap pin: a block pin on that via's upper
# metal takes the branch, so that no second cut lands on the pin.
proc tap_via {net iterm} {
  set pin [$iterm getBBox]
  foreach item [wire_items $net] {
    lassign $item kind via x y
    if {$kind ne "via"} continue
    if {$x < [$pin xMin] || $x > [$pin xMax] || $y < [$pin yMin] || $y > [$pin yMax]} continue
    set top [$via getTopLayer]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $top} {
        return [list $top [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return {}
}

set parked {}
set parked_names [dict create]
set taps {}
dict for {name pins} $branches {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no branch net $name in the patched design"
  }
  set keep [lmap pin $pins { string map {\\ {}} $pin }]
  set tap_name [lindex $keep 0]
  set tap_box {}
  foreach iterm [$net getITerms] {
    if {"[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" eq $tap_name} {
      set tap_box [tap_via $net $iterm]
    }
  }
  if {$tap_box ne {}} {
    set keep [lrange $keep 1 end]
    set bterm [odb::dbBTerm_create $net "eco_tap_$name"]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$tap_box
    $bpin setPlacementStatus PLACED
    lappend taps $bterm
  }
  set shapes [wire_to_special $net]
  set routed_pins 0
  foreach iterm [$net getITerms] {
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {$pin in $keep} {
      incr routed_pins
    } else {
      lappend parked [list $iterm $net]
      dict set parked_names $pin $name
      dict set parked_names [string map {\\ {}} [[$iterm getInst] getName]] $name
      $iterm disconnect
    }
  }
  if {$routed_pins != [llength $keep]} {
    error "branch net $name: found $routed_pins of its [llength $keep] pins to route"
  }
  puts "eco: branch $name keeps $shapes shapes, routes [llength $keep] pins and [expr {$tap_box ne {} ? "a tap on the base via at [lrange $tap_box 1 end]" : "its tap pin"}]"
}

# TOUCHED NETS
set routed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the patched design"
  }
  if {[dict exists $branches $name]} {
    lappend routed $name
    continue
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
# A branch net's base wiring lies on pins that leave the net in this
# session, and the router checks those shapes too. A violation whose sources
# are only such a net and its own parked pins, and which touches none of the
# branch's new shapes, belongs to the base layout and is counted apart.
proc new_boxes {net} {
  set boxes {}
  foreach item [wire_items $net] {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lassign $item - layer x0 y0 x1 y1
      lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

set branch_boxes [dict create]
dict for {name pins} $branches {
  dict set branch_boxes $name [new_boxes [$block findNet $name]]
}

proc marker_kind {sources bbox layer} {
  global branches parked_names branch_boxes touched
  set nets {}
  set others {}
  foreach source $sources {
    if {[string match "net:*" $source]} {
      lappend nets [string map {\\ {}} [string range $source 4 end]]
    } else {
      lappend others [string map {\\ {}} [regsub {^[a-z]+:} $source {}]]
    }
  }
  set touched_net 0
  foreach net $nets {
    foreach name [dict keys $touched] {
      if {[string map {\\ {}} $name] eq $net} { set touched_net 1 }
    }
  }
  if {[llength $nets] != 1} {
    return [expr {$touched_net ? "touched" : "other"}]
  }
  set net [lindex $nets 0]
  set branch ""
  foreach name [dict keys $branches] {
    if {[string map {\\ {}} $name] eq $net} { set branch $name }
  }
  if {$branch eq ""} {
    return [expr {$touched_net ? "touched" : "other"}]
  }
  foreach other $others {
    if {![dict exists $parked_names $other] || [dict get $parked_names $other] ne $branch} {
      return touched
    }
  }
  lassign $bbox x0 y0 x1 y1
  foreach box [dict get $branch_boxes $branch] {
    lassign $box on a b c d
    if {$on eq $layer && $x0 <= $c && $a <= $x1 && $y0 <= $d && $b <= $y1} {
      return touched
    }
  }
  return base
}

set drc 0
set drc_touched 0
set drc_base 0
set sources {}
set handle [open $::env(ECO_DRC)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    set type [string trim [string range $line 15 end]]
  } elseif {[string match "srcs:*" $line]} {
    set sources [lrange [regexp -all -inline {\S+} $line] 1 end]
  } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    set bbox [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]
    set kind [marker_kind $sources $bbox $layer]
    if {$kind eq "base"} {
      incr drc_base
      puts "eco: base-layout marker $type on $layer: $sources"
    } else {
      incr drc
      if {$kind eq "touched"} {
        incr drc_touched
      }
      puts "eco: marker $type on $layer at $bbox: $sources"
    }
  }
}
close $handle
puts "eco: $drc_base markers on branch nets' base wiring and parked pins alone"
puts "eco: antenna violations $antenna, router violations $drc ($drc_touched on touched nets)"

set handle [open $::env(ECO_COUNTS) w]
puts $handle "{\"antenna\": $antenna, \"drc\": $drc, \"drc_touched\": $drc_touched, \"drc_base\": $drc_base, \"routed\": [llength $routed]}"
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
dict for {name pins} $branches {
  foreach special [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $special
  }
}
foreach bterm $taps {
  odb::dbBTerm_destroy $bterm
}
foreach item $parked {
  lassign $item iterm net
  $iterm connect $net
}
write_def $::env(ECO_ROUTED_DEF)

if {$antenna > 0 || $drc > 0} {
  error "$antenna antenna and $drc router violations remain"
}
