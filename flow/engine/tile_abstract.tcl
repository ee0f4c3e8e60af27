#!/usr/bin/env tclsh

lassign $argv out_dir width height
if {$out_dir eq ""} { error "usage: tile_abstract.tcl OUT_DIR \[WIDTH HEIGHT\]" }
if {$width eq ""} { set width 500.0 }
if {$height eq ""} { set height 1025.0 }
file mkdir $out_dir

# TILE PORTS
# Stand-in views of mce_tile with the planned outline, for work on the engine
# before the tile's own views exist: name, direction, width and budget group.
set ports {
  rd0_data   input  32 row
  rd1_data   input  32 row
  rd2_data   input  32 row
  rd_valid   input  1  row
  rd_prime   input  1  row
  rd_color   input  1  row
  rd_half    input  1  row
  rd_slot    input  2  row
  rd_y       input  4  row
  rd_z       input  4  row
  beta_data  input  64 other
  cfg_valid  input  1  other
  cfg_addr   input  6  other
  cfg_data   input  32 other
  core_clk   input  1  clock
  core_rst_n input  1  async
  test_mode  input  1  async
  scan_en    input  1  other
  scan_in    input  4  other
  wr_valid   output 1  write
  wr_color   output 1  write
  wr_half    output 1  write
  wr_slot    output 2  write
  wr_y       output 4  write
  wr_z       output 4  write
  wr_data    output 32 write
  de_sum     output 20 write
  de_count   output 4  write
  scan_out   output 4  write
}

# TIMING AT THE SLOW CORNER
# The tile's share of each port path is what the engine's budget leaves of the period, less the
# setup uncertainty: 5.5 ns outside on row ports, 5.0 ns on write ports and 4.0 ns elsewhere.
set period 7.518
set uncertainty 0.225
set inside [dict create \
  row   [expr {$period - 5.5 - $uncertainty}] \
  other [expr {$period - 4.0 - $uncertainty}] \
  write [expr {$period - 5.0 - $uncertainty}]]
set corners {slow 1.0 1.08 125 typ 0.70 1.20 25 fast 0.50 1.32 -40}

set bits {}
foreach {name direction size group} $ports {
  if {$size == 1} {
    lappend bits [list $name $direction]
  } else {
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} { lappend bits [list "$name\[$i\]" $direction] }
  }
}

# LEF
set lef [open [file join $out_dir mce_tile.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mce_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mce_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

# Signal pins spread over the east edge, Metal3 and Metal4 in turn.
set margin 40.0
set pitch [expr {($height - 2 * $margin) / ([llength $bits] - 1)}]
set pitch [expr {floor($pitch / 0.42) * 0.42}]
set top [expr {$height - $margin}]
set index 0
foreach bit $bits {
  lassign $bit name direction
  set y [expr {$top - $index * $pitch}]
  set y [expr {round($y / 0.42) * 0.42}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}] ;\n    PORT"
  if {$index % 2 == 0} {
    puts $lef [format "      LAYER Metal3 ;\n        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 1.0}] [expr {$y - 0.15}] $width [expr {$y + 0.15}]]
  } else {
    puts $lef [format "      LAYER Metal4 ;\n        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 0.3}] [expr {$y - 0.5}] $width [expr {$y + 0.5}]]
  }
  puts $lef "    END\n  END $name"
  incr index
}

# Supply straps on Metal5 across the whole tile, VDD and VSS in turn.
set strap_width 2.2
set strap_pitch 37.8
set straps {}
for {set y [expr {$strap_pitch / 2}]} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
  lappend straps $y
}
foreach net {VDD VSS} use {POWER GROUND} first {0 1} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set i $first} {$i < [llength $straps]} {incr i 2} {
    set y [lindex $straps $i]
    puts $lef [format "    PORT\n      LAYER Metal5 ;\n        RECT 0.000 %.3f %.3f %.3f ;\n    END" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "  END $net"
}

# Metal1 to Metal4 blocked but for a band at the pins; Metal5 between the straps.
puts $lef "  OBS"
foreach layer {Metal1 Metal2} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer {Metal3 Metal4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer [expr {$width - 2.0}] $height]
}
puts $lef "    LAYER Metal5 ;"
set bottom 0.0
foreach y $straps {
  puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width [expr {$y - 0.6}]]
  set bottom [expr {$y + $strap_width + 0.6}]
}
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width $height]
puts $lef "  END\nEND mce_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
foreach {corner scale voltage temperature} $corners {
  set lib [open [file join $out_dir mce_tile_$corner.lib] w]
  puts $lib "library (mce_tile_$corner) {"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n  current_unit : \"1uA\";"
  puts $lib "  capacitive_load_unit (1,pf);\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";"
  puts $lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;"
  puts $lib "  slew_lower_threshold_pct_rise : 20;\n  slew_lower_threshold_pct_fall : 20;\n  slew_upper_threshold_pct_rise : 80;\n  slew_upper_threshold_pct_fall : 80;"
  puts $lib "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
  puts $lib "  operating_conditions (mce_tile_$corner) {\n    process : 1;\n    voltage : $voltage;\n    temperature : $temperature;\n  }"
  puts $lib "  default_operating_conditions : mce_tile_$corner;"
  foreach {name direction size group} $ports {
    if {$size > 1} {
      puts $lib "  type (bus_${name}) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;\n    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
    }
  }
  puts $lib "  cell (mce_tile) {\n    area : [format %.3f [expr {$width * $height}]];"
  puts $lib "    pg_pin (VDD) {\n      pg_type : primary_power;\n      voltage_name : VDD;\n    }"
  puts $lib "    pg_pin (VSS) {\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    }"
  foreach {name direction size group} $ports {
    set kind [expr {$size > 1 ? "bus" : "pin"}]
    puts $lib "    $kind ($name) {"
    if {$size > 1} { puts $lib "      bus_type : bus_${name};" }
    puts $lib "      direction : $direction;\n      related_power_pin : VDD;\n      related_ground_pin : VSS;"
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.004;"
    } else {
      puts $lib "      max_capacitance : 0.3;"
    }
    switch $group {
      clock {
        puts $lib "      clock : true;"
      }
      row - other {
        set setup [format %.3f [expr {[dict get $inside $group] * $scale}]]
        foreach type {setup_rising hold_rising} value [list $setup 0.000] {
          puts $lib "      timing () {\n        related_pin : \"core_clk\";\n        timing_type : $type;"
          puts $lib "        rise_constraint (scalar) {\n          values (\"$value\");\n        }"
          puts $lib "        fall_constraint (scalar) {\n          values (\"$value\");\n        }\n      }"
        }
      }
      write {
        set delay [format %.3f [expr {[dict get $inside $group] * $scale}]]
        set slew [format %.3f [expr {0.15 * $scale}]]
        puts $lib "      timing () {\n        related_pin : \"core_clk\";\n        timing_type : rising_edge;"
        foreach table {cell_rise cell_fall} { puts $lib "        $table (scalar) {\n          values (\"$delay\");\n        }" }
        foreach table {rise_transition fall_transition} { puts $lib "        $table (scalar) {\n          values (\"$slew\");\n        }" }
        puts $lib "      }"
      }
    }
    puts $lib "    }"
  }
  puts $lib "  }\n}"
  close $lib
}
