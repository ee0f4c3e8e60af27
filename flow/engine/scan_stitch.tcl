source [file join [file dirname [info script]] plan.tcl]
plan::derive

# SETTINGS
set block [ord::get_db_block]
set ::micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set apb_chain 8
set tile_chains {{0 1} {2 3}}    ;# tile chains that engine chains 2k and 2k+1 pass

# CLOCK OF A REGISTER
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set domains [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# SYNCHRONIZERS
# A first stage is followed by its own second stage, so that it never ends a chain.
set ::follower [dict create]
set ::second_stages {}
foreach inst [concat {*}[dict values $domains]] {
  if {![string match *meta_q* [$inst getName]]} continue
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} { utl::error FLW 931 "[$inst getName] feeds no second stage" }
  dict set ::follower [$inst getName] $next
  lappend ::second_stages [$next getName]
}

proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {[$inst getName] in $::second_stages} continue
    lassign [$inst getLocation] x y
    lappend units [list $inst [expr {$x / $::micron}] [expr {$y / $::micron}]]
  }
  return $units
}

proc weight {unit} {
  return [expr {[dict exists $::follower [[lindex $unit 0] getName]] ? 2 : 1}]
}

# Nearest neighbour order from a start point, expanded by the followers
proc route_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lassign $unit inst x y
    lappend order $inst
    if {[dict exists $::follower [$inst getName]]} { lappend order [dict get $::follower [$inst getName]] }
  }
  return $order
}

# CORE CHAINS
# The core flops are sorted by their angle about the die centre, clockwise from
# the west, and cut into four equal sectors: the north-west one goes with tile0,
# then tile1, tile2 and tile3. Each sector feeds two chains.
lassign $plan::die - - die_width die_height
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set pi [expr {acos(-1)}]
set sorted {}
foreach unit [units_of [dict get $domains core_clk]] {
  set angle [expr {atan2([lindex $unit 2] - $centre_y, [lindex $unit 1] - $centre_x)}]
  lappend sorted [list $angle $unit]
}
set sorted [lsort -real -decreasing -index 0 $sorted]
set total 0
foreach entry $sorted { incr total [weight [lindex $entry 1]] }

set sectors {}
set count 0
set sector {}
set cut 1
foreach entry $sorted {
  set unit [lindex $entry 1]
  lappend sector $unit
  incr count [weight $unit]
  if {$cut < 8 && $count >= round($cut * $total / 8.0)} {
    lappend sectors $sector
    set sector {}
    incr cut
  }
}
lappend sectors $sector

# WIRING
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# An input leaves its old net, and a tie cell left with no load goes with it.
proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set loads [llength [$old getBTerms]]
    foreach other [$old getITerms] {
      if {![$other isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach other [$old getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { odb::dbInst_destroy [$other getInst] }
      }
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
  }
  $iterm connect $net
}

# An output port loses its constant driver, and the driver goes with it.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

proc port_net {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain\tclock\ttile\ttile chain\ttile chain\tengine flops\tfirst\tlast"

proc stitch {index net flops} {
  foreach inst $flops {
    connect_input [$inst findITerm SCD] $net
    set net [output_net $inst]
  }
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  release_port $scan_out
  $scan_out connect $net
}

for {set chain 0} {$chain < 8} {incr chain} {
  set tile [dict get $plan::tiles [expr {$chain / 2}]]
  lassign [lindex $tile_chains [expr {$chain % 2}]] first second

  # Through the tile: port, first tile chain, second tile chain
  set net [port_net $chain]
  connect_input [$tile findITerm "scan_in\[$first\]"] $net
  set net [pin_net [$tile findITerm "scan_out\[$first\]"] "[$tile getName]_scan_out_$first"]
  connect_input [$tile findITerm "scan_in\[$second\]"] $net
  set net [pin_net [$tile findITerm "scan_out\[$second\]"] "[$tile getName]_scan_out_$second"]

  # Then the engine's flops of the sector, from the tile's scan pins on
  lassign [[$tile findITerm "scan_out\[$second\]"] getAvgXY] - x y
  set flops [route_order [lindex $sectors $chain] [expr {$x / $::micron}] [expr {$y / $::micron}]]
  stitch $chain $net $flops
  puts $report "$chain\tcore_clk\t[$tile getName]\t$first\t$second\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  utl::info FLW 932 "scan chain $chain: [llength $flops] flops and [$tile getName] chains $first and $second"
}

# APB CHAIN
set port [[$block findBTerm "scan_in\[$apb_chain\]"] getBBox]
set flops [route_order [units_of [dict get $domains apb_clk]] [expr {[$port xMin] / $::micron}] [expr {[$port yMin] / $::micron}]]
stitch $apb_chain [port_net $apb_chain] $flops
puts $report "$apb_chain\tapb_clk\t-\t-\t-\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
utl::info FLW 932 "scan chain $apb_chain: [llength $flops] flops"
close $report

# PORT BUFFERS
# The ports were buffered before the chains reached them, so each scan port
# gets its own buffer here, beside its pin.
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$scan_in getName]] -buffer_name scan_in_buf -net_name scan_in_net
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports "scan_out\[$chain\]"] -buffer_name scan_out_buf -net_name scan_out_net
}
