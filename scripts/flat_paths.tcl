source [file join [file dirname [info script]] flat_load.tcl]

# Registers among the cells that match, without the tie cells that carry a
# register's name.
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns { lappend cells {*}[get_cells -quiet $pattern] }
  set clocks [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  if {![llength $clocks]} {
    puts "FLAT ERROR: no register matches $patterns"
    exit 1
  }
  return [get_cells -of_objects $clocks]
}

# Worst path of a group, with each net on it as a driver and load pin.
proc worst_path {from to} {
  set setup [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  set hold [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} { return {} }
  set hops {}
  set previous ""
  foreach point [get_property $setup points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"} {
      lappend hops [list [get_full_name $previous] [get_full_name $pin]]
    }
    set previous $pin
  }
  list [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]] $hops
}

# PATHS
set bank_reads [registers {{g_bank\[*\].u_bank.rd_data_q*}}]
set bank_writes [registers {{u_net.wr_*_q*} {g_bank\[*\].u_bank.write_*_q*}}]

set out [open $::env(FLAT_PATHS) w]
foreach tile $tile_names {
  set inputs [registers [list $tile/in_rd*_q*]]
  set outputs [registers [list $tile/out_wr_*_q*]]
  foreach {direction from to} [list bank_to_tile $bank_reads $inputs tile_to_bank $outputs $bank_writes] {
    set worst [worst_path $from $to]
    if {![llength $worst]} {
      puts "FLAT ERROR: no timed path $direction for $tile"
      exit 1
    }
    lassign $worst setup hold start end hops
    puts $out [join [list path $tile $direction [format %.3f $setup] \
      [format %.3f $hold] $start $end] "\t"]
    foreach hop $hops { puts $out [join [list hop {*}$hop] "\t"] }
    puts [format "FLAT %s %s setup %.3f ns hold %.3f ns" $tile $direction \
      $setup $hold]
  }
}
close $out
