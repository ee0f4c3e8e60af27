# SETTINGS
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)
set column_width 20.0    ;# um

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  lappend flops $inst
}
if {[llength $flops] < $chain_count} { utl::error FLW 920 "only [llength $flops] scan flops" }

# A synchronizer's first stage is followed by its own second stage, so that it
# feeds nothing but that stage and never ends a chain.
set follower [dict create]
set second_stages {}
foreach inst $flops {
  if {![string match *meta_q* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} { utl::error FLW 921 "[$inst getName] feeds no second stage" }
  dict set follower [$inst getName] $next
  lappend second_stages [$next getName]
}

# PLACES
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set units {}
foreach inst $flops {
  if {[$inst getName] in $second_stages} continue
  lassign [$inst getLocation] x y
  lappend units [list $inst [expr {$x / $micron}] [expr {$y / $micron}]]
}
set units [lsort -real -index 2 $units]

# Serpentine order of a set of units, columns from east to west or back
proc serpentine {units westward left width} {
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {int(([lindex $unit 1] - $left) / $width)}] $unit
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# CHAINS
# Chain k runs from scan_in[k] to scan_out[k] through a band of the core with
# a share of the flops. It leaves the pin edge in the lower half of its band
# and comes back in the upper half, column by column.
set total [llength $flops]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  # Bands hold equal numbers of flops, a synchronizer pair counting twice
  set target [expr {round(($k + 1) * $total / double($chain_count))}]
  set band {}
  set count $start
  while {[llength $units] && $count < $target} {
    set units [lassign $units unit]
    lappend band $unit
    incr count [expr {[dict exists $follower [[lindex $unit 0] getName]] ? 2 : 1}]
  }
  set start $count
  set half [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  set chain {}
  foreach unit [concat [serpentine $lower 1 $core_left $column_width] [serpentine $upper 0 $core_left $column_width]] {
    set inst [lindex $unit 0]
    lappend chain $inst
    if {[dict exists $follower [$inst getName]]} { lappend chain [dict get $follower [$inst getName]] }
  }
  lappend chains $chain
}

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

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $net
    set net [output_net $inst]
  }
  release_port $scan_out
  $scan_out connect $net
  puts $report "chain $k length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  utl::info FLW 922 "scan chain $k: [llength $chain] flops"
}
close $report

# PORT BUFFERS
# The ports were buffered before the chains reached them, so each scan port
# gets its own buffer here, beside its pin.
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$scan_in getName]] -buffer_name scan_in_buf -net_name scan_in_net
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports "scan_out\[$k\]"] -buffer_name scan_out_buf -net_name scan_out_net
}
