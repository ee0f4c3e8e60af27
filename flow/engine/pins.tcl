source [file join [file dirname [info script]] plan.tcl]
plan::derive

# PORTS BY SIDE
# Each side lists its ports from the first pin to the last, buses from the highest bit.
# The streams and core_clk face the host block in the west, between tile0 and tile3.
set sides {
  west  {m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
         core_clk core_rst_n
         s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata}
  north {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
         apb_prdata apb_pready apb_pslverr}
  south {scan_en test_mode scan_in scan_out}
}
set layers {west {Metal3 Metal5} north {Metal4 Metal2} south {Metal4 Metal2}}

set found {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} { set bit 0 }
  dict lappend found $base [list $bit $name]
}

set placed {}
foreach {side bases} $sides {
  set names {}
  foreach base $bases {
    if {![dict exists $found $base]} { error "pins: no port $base" }
    foreach entry [lsort -integer -decreasing -index 0 [dict get $found $base]] {
      lappend names [lindex $entry 1]
    }
    lappend placed $base
  }
  dict set order $side $names
}
foreach base [dict keys $found] {
  if {$base ni $placed} { error "pins: port $base has no side" }
}

# SPANS
# West pins fill the host strip; north and south pins sit over the spine.
lassign $plan::die - - die_width die_height
lassign $plan::host_box - host_bottom - host_top
lassign $plan::spine_box spine_left - spine_right -
set middle [expr {($spine_left + $spine_right) / 2}]
set west_pitch [expr {($host_top - $host_bottom - 10.0) / ([llength [dict get $order west]] - 1)}]
set spans [dict create \
  west  [list [expr {$host_top - 5.0}] [expr {-$west_pitch}]] \
  north [list [expr {$middle - 1.2 * [llength [dict get $order north]]}] 2.4] \
  south [list [expr {$middle - 2.4 * [llength [dict get $order south]]}] 4.8]]

# PLACEMENT
foreach side {west north south} {
  lassign [dict get $spans $side] start step
  set index 0
  foreach name [dict get $order $side] {
    set along [expr {$start + $index * $step}]
    set layer [lindex [dict get $layers $side] [expr {$index % 2}]]
    switch $side {
      west  { set location [list 0.0 $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
