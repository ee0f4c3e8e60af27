# DESIGN AND TARGETS
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set targets $::env(CHECK_TARGETS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set faults {}
set notes {}

proc fault {text} { lappend ::faults $text }
proc note {text} { lappend ::notes $text }
proc um {value} { format %.2f [expr {$value / $::micron}] }

# FLOW SETTINGS
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "the flow sets no $name"
    return ""
  }
  return [dict get $::settings $name]
}

if {[dict exists $targets utilization]} {
  set value [setting CORE_UTILIZATION]
  if {$value ne "" && $value != [dict get $targets utilization]} {
    fault "CORE_UTILIZATION is $value, the start target is [dict get $targets utilization]"
  }
}
if {[dict exists $targets aspect] && [dict exists $settings CORE_ASPECT_RATIO]} {
  set value [dict get $settings CORE_ASPECT_RATIO]
  if {abs($value - [dict get $targets aspect]) > 0.1 * [dict get $targets aspect]} {
    fault "CORE_ASPECT_RATIO is $value, the target is [dict get $targets aspect]"
  }
}
set top_layer [dict get $targets top_layer]
if {[setting MAX_ROUTING_LAYER] ne "" && [setting MAX_ROUTING_LAYER] ne $top_layer} {
  fault "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], signals end at $top_layer"
}
if {[setting SCAN_CHAINS] ne "" && [setting SCAN_CHAINS] != [dict get $targets chains]} {
  fault "SCAN_CHAINS is [setting SCAN_CHAINS], the target is [dict get $targets chains]"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
note "die [um [$die dx]] x [um [$die dy]] um, height over width [format %.2f $aspect]"
if {[dict exists $targets aspect] && abs($aspect - [dict get $targets aspect]) > 0.1 * [dict get $targets aspect]} {
  fault "the die is [format %.2f $aspect] times as tall as wide, the target is [dict get $targets aspect]"
}

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    fault "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] lies outside the core"
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
note "cells take [format %.1f $utilization]% of the core outside the macros"
if {$utilization > [dict get $targets max_utilization]} {
  fault "utilization [format %.1f $utilization]% is above [dict get $targets max_utilization]%"
}

# MACROS AND HALOS
set halo [expr {round([dict get $targets halo] * $micron)}]
foreach inst $macros {
  if {[$inst getOrient] ni [dict get $targets macro_orients]} {
    fault "macro [$inst getName] is placed [$inst getOrient], allowed are [dict get $targets macro_orients]"
  }
  if {![$inst isFixed]} { fault "macro [$inst getName] is not fixed" }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      fault "[$cell getName] lies within the halo of [$inst getName]"
    }
  }
}
note "[llength $macros] macros"

# PINS
set pin_layers [dict get $targets pin_layers]
set grid_layers [dict get $targets grid_layers]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ni $grid_layers} { fault "supply pin [$bterm getName] is on $layer" }
        continue
      }
      if {$layer ni $pin_layers} { fault "pin [$bterm getName] is on $layer, allowed are $pin_layers" }
      set edges {}
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      set allowed 0
      foreach edge $edges {
        if {$edge in [dict get $targets pin_edges]} { set allowed 1 }
      }
      if {![llength $edges]} {
        fault "pin [$bterm getName] does not reach the die edge"
      } elseif {!$allowed} {
        fault "pin [$bterm getName] is on the $edges edge, allowed are [dict get $targets pin_edges]"
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} { fault "pin [$bterm getName] is not placed" }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers && [$box getWireShapeType] ne "DRCFILL"} {
          fault "supply net [$net getName] has a wire on $layer"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fault "net [$net getName] is routed above $top_layer"
      break
    }
  }
}

# SUPPLY PIECES
# The shapes of each supply on the named layer must form one piece, joined on
# that layer alone, so that a strap cut from its spine is found even where the
# rails below still tie it to the rest.
if {[dict exists $targets grid_pieces]} {
  set piece_layer [dict get $targets grid_pieces]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $piece_layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set count [llength $boxes]
    if {!$count} {
      fault "supply net [$net getName] has no shape on $piece_layer"
      continue
    }
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x1 y1 x2 y2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] u1 v1 u2 v2
        if {$x1 > $u2 || $u1 > $x2 || $y1 > $v2 || $v1 > $y2} continue
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        set b $j
        while {$parent($b) != $b} { set b $parent($b) }
        if {$a != $b} { set parent($b) $a }
      }
    }
    set pieces 0
    for {set i 0} {$i < $count} {incr i} {
      if {$parent($i) == $i} { incr pieces }
    }
    array unset parent
    note "supply net [$net getName]: $count shapes on $piece_layer in $pieces piece[expr {$pieces == 1 ? "" : "s"}]"
    if {$pieces > 1} { fault "supply net [$net getName] is in $pieces pieces on $piece_layer" }
  }
}

# SCAN CHAINS
# A flop has a clock and a Q pin; a scan flop has SCD and SCE besides. Buffers,
# inverter pairs and delay cells may lie on a chain and between scan_en and the
# enables, so the paths are traced through them with their polarity.
proc is_flop {inst} { expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} }
proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_inv_* $name]} { return 1 }
  if {[string match *_buf_* $name] || [string match *dlygate* $name]} { return 0 }
  return ""
}
proc repeater_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The scan inputs and ports that a net reaches through repeaters, with the
# number of inversions on the way
proc chain_sinks {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current inverted
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] { lappend found [list port [$bterm getName] $inverted] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_flop $inst]} {
        lappend found [list flop $inst $inverted]
      } elseif {$kind ne ""} {
        lappend nets [list [repeater_net $inst 1] [expr {($inverted + $kind) % 2}]]
      }
    }
  }
  return $found
}

# The port behind a net through repeaters, and whether it arrives inverted
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inverted] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [repeater_kind $driver] eq ""} break
    set inverted [expr {($inverted + [repeater_kind $driver]) % 2}]
    set net [repeater_net $driver 0]
  }
  return [list "" $inverted]
}

# Spare cells have every input tied off until an ECO uses them, so their
# flops join no chain and their test enables are tied low.
set scan_cells {}
set spares 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    lappend scan_cells $inst
  }
}
note "$spares spare cells exempt from the chain and test enable checks"

set flops {}
foreach inst $scan_cells {
  if {![is_flop $inst]} continue
  lappend flops $inst
  if {[$inst findITerm SCD] eq "NULL"} { fault "flop [$inst getName] has no scan input" }
}
foreach inst $scan_cells {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  if {[net_source [$enable getNet]] ne {scan_en 0}} {
    fault "the test enable of [$inst getName] does not come from scan_en"
  }
}

set stitched [dict create]
set chain_count [dict get $targets chains]
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    fault "no port scan_in\[$k\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set sinks [chain_sinks $net]
    if {[list port "scan_out\[$k\]" 0] in $sinks} {
      set ended 1
      break
    }
    set next {}
    foreach sink $sinks {
      lassign $sink kind object inverted
      if {$kind eq "flop" && !$inverted} { lappend next $object }
    }
    if {[llength $next] != 1} {
      fault "chain $k breaks after [expr {$last eq "" ? "scan_in\[$k\]" : [$last getName]}]: [llength $next] scan inputs follow"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $stitched [$last getName]]} {
      fault "chain $k meets [$last getName] a second time"
      break
    }
    dict set stitched [$last getName] $k
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$ended} {
    note "chain $k: $length flops"
    if {$last ne "" && [string match [dict get $targets first_stage] [$last getName]]} {
      fault "chain $k ends on the synchronizer stage [$last getName]"
    }
  }
}
foreach inst $flops {
  if {![dict exists $stitched [$inst getName]]} { fault "flop [$inst getName] is on no chain" }
}
note "[dict size $stitched] of [llength $flops] flops on $chain_count chains"

# VERDICT
foreach line $notes { puts "NOTE $line" }
foreach line [lrange $faults 0 29] { puts "FAULT $line" }
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
