namespace eval plan {
  # SIZES IN MICRONS
  variable halo 10.0              ;# bank keep-out above and below a pair
  variable side_halo 4.0          ;# bank keep-out towards the spine and the tile channels
  variable pin_gap 2.0            ;# keep-out at the bank's pin edge
  variable tile_gap 5.0           ;# keep-out around a tile
  variable pair_channel 100.0     ;# between the two banks of a pair
  variable spine 374.0            ;# between the two bank columns
  variable tile_channel 40.0      ;# between a tile and the bank block
  variable tile_strip 12.0        ;# cells beside a tile's pins, out of the tile channel's blockage
  variable host_strip 150.0       ;# least height between tile0 and tile3
  variable band 250.0             ;# least height above and below the bank block
  variable margin_x 10.08         ;# die to core, 21 sites
  variable margin_y 11.34         ;# die to core, 3 rows
  variable aspect 1.3             ;# die width over height
  variable site 0.48
  variable row 3.78

  # Trial builds widen or narrow the spine and the pair channels.
  if {[info exists ::env(ENGINE_SPINE_UM)] && $::env(ENGINE_SPINE_UM) ne ""} {
    set spine $::env(ENGINE_SPINE_UM)
  }
  if {[info exists ::env(ENGINE_CHANNEL_UM)] && $::env(ENGINE_CHANNEL_UM) ne ""} {
    set pair_channel $::env(ENGINE_CHANNEL_UM)
  }
  if {[info exists ::env(ENGINE_SIDE_HALO_UM)] && $::env(ENGINE_SIDE_HALO_UM) ne ""} {
    set side_halo $::env(ENGINE_SIDE_HALO_UM)
  }
  if {[info exists ::env(ENGINE_TILE_STRIP_UM)] && $::env(ENGINE_TILE_STRIP_UM) ne ""} {
    set tile_strip $::env(ENGINE_TILE_STRIP_UM)
  }
}

proc plan::up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc plan::down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc plan::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Instances of block masters whose master name matches pattern, keyed by the
# number that follows word in the instance name (bank 0 to 15, tile 0 to 3).
proc plan::numbered {pattern word count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    if {![regexp "${word}\\D*(\\d+)" [$inst getName] -> index]} {
      error "plan: no $word number in [$inst getName]"
    }
    dict set found [scan $index %d] $inst
  }
  if {[dict size $found] != $count || [lsort -integer [dict keys $found]] ne [lsort -integer [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 $count-1]]} {
    error "plan: expected $word 0 to [expr {$count - 1}] of $pattern, found [dict keys $found]"
  }
  return $found
}

proc plan::derive {} {
  variable halo
  variable side_halo
  variable pin_gap
  variable tile_gap
  variable pair_channel
  variable spine
  variable tile_channel
  variable tile_strip
  variable host_strip
  variable band
  variable margin_x
  variable margin_y
  variable aspect
  variable site
  variable row

  variable banks [numbered RM_IHPSG13_2P_* bank 16]
  variable tiles [numbered mce_tile tile 4]

  # PARTS
  set bank_master [[dict get $banks 0] getMaster]
  set tile_master [[dict get $tiles 0] getMaster]
  variable bank_width [microns [$bank_master getWidth]]
  variable bank_height [microns [$bank_master getHeight]]
  variable tile_width [microns [$tile_master getWidth]]
  variable tile_height [microns [$tile_master getHeight]]

  # BANK BLOCK
  # Two columns of four face-to-face pairs with the spine between them.
  variable column_width [expr {$bank_width + 2 * $side_halo}]
  variable pair_height [expr {2 * $bank_height + $pair_channel}]
  variable column_height [expr {4 * $pair_height + 3 * 2 * $halo}]
  variable block_width [expr {2 * $column_width + $spine}]

  # OUTLINE
  # The contents set the least core, and the short side then grows to the aspect ratio.
  # Added width goes to the spine, added height to the host strip and the bands.
  set core_width [expr {2 * $tile_width + 2 * $tile_channel + $block_width}]
  set core_height [expr {max(2 * $tile_height + $host_strip, $column_height + 2 * $band)}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  if {$die_width < $aspect * $die_height} {
    set die_width [expr {$aspect * $die_height}]
  } else {
    set die_height [expr {$die_width / $aspect}]
  }
  set core_width [up [expr {$die_width - 2 * $margin_x}] $site]
  set core_height [up [expr {$die_height - 2 * $margin_y}] $row]
  variable spine_width [expr {$core_width - 2 * $tile_width - 2 * $tile_channel - 2 * $column_width}]
  variable die [lmap value [list 0.0 0.0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] {
    format %.3f $value
  }]
  variable core [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] {
    format %.3f $value
  }]
  lassign $core core_left core_bottom core_right core_top

  # TILES
  # Ports on the tile's east edge face the bank block: tile1 and tile2 are mirrored.
  variable tile_places [dict create \
    0 [list $core_left [expr {$core_top - $tile_height}] R0] \
    1 [list [expr {$core_right - $tile_width}] [expr {$core_top - $tile_height}] MY] \
    2 [list [expr {$core_right - $tile_width}] $core_bottom MY] \
    3 [list $core_left $core_bottom R0]]

  # COLUMNS AND PAIRS
  # Banks 0 to 7 form the west column, 8 to 15 the east one, pairs counted from the north.
  # The upper bank of a pair keeps its pins down (R0), the lower one is mirrored (MX).
  variable west_column [up [expr {$core_left + $tile_width + $tile_channel}] $site]
  variable east_column [expr {$west_column + $column_width + $spine_width}]
  variable block_bottom [up [expr {$core_bottom + ($core_height - $column_height) / 2}] $row]
  variable block_top [expr {$block_bottom + $column_height}]
  variable bank_places {}
  variable channels {}
  foreach bank [lsort -integer [dict keys $banks]] {
    set column [expr {$bank / 8 ? $east_column : $west_column}]
    set pair [expr {($bank % 8) / 2}]
    set pair_top [expr {$block_top - $pair * ($pair_height + 2 * $halo)}]
    set x [expr {$column + $side_halo}]
    if {$bank % 2 == 0} {
      dict set bank_places $bank [list $x [expr {$pair_top - $bank_height}] R0]
    } else {
      dict set bank_places $bank [list $x [expr {$pair_top - $pair_height}] MX]
      set channel_bottom [expr {$pair_top - $pair_height + $bank_height}]
      lappend channels [list $x $channel_bottom [expr {$x + $bank_width}] [expr {$channel_bottom + $pair_channel}]]
    }
  }

  # STRIPS
  variable spine_box [list [expr {$west_column + $column_width}] $block_bottom $east_column $block_top]
  variable host_box [list $core_left [expr {$core_bottom + $tile_height}] \
    [expr {$core_left + $tile_width}] [expr {$core_top - $tile_height}]]
  variable tile_channels [list \
    [list [expr {$core_left + $tile_width + $tile_gap + $tile_strip}] $core_bottom $west_column $core_top] \
    [list [expr {$east_column + $column_width}] $core_bottom [expr {$core_right - $tile_width - $tile_gap - $tile_strip}] $core_top]]
  variable north_band [list [expr {$core_left + $tile_width}] $block_top [expr {$core_right - $tile_width}] $core_top]
  variable south_band [list [expr {$core_left + $tile_width}] $core_bottom [expr {$core_right - $tile_width}] $block_bottom]
}

proc plan::report {} {
  variable die
  variable core
  variable spine_width
  variable pair_channel
  variable column_width
  variable column_height
  variable host_box
  variable block_bottom
  variable block_top
  lassign $die - - width height
  puts [format "plan: die %.2f x %.2f um (%.3f:1), core %s" $width $height [expr {$width / $height}] $core]
  puts [format "plan: columns %.2f x %.2f um, spine %.2f um, pair channels %.2f um" \
    $column_width $column_height $spine_width $pair_channel]
  puts [format "plan: host strip %.2f um, bands %.2f and %.2f um" \
    [expr {[lindex $host_box 3] - [lindex $host_box 1]}] \
    [expr {[lindex $core 3] - $block_top}] [expr {$block_bottom - [lindex $core 1]}]]
}
