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
proc worst_path {from to check} {
  set path [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1]
  if {![llength $path]} { return {} }
  set hops {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"} {
      lappend hops [list [get_full_name $previous] [get_full_name $pin]]
    }
    set previous $pin
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $hops
}

# PATHS
set check $::env(FLAT_PATH_CHECK)
set check_name [dict get {max setup min hold} $check]
set bank_reads [registers {{g_bank\[*\].u_bank.rd_data_q*}}]
set bank_writes [registers {{u_net.wr_*_q*} {g_bank\[*\].u_bank.write_*_q*}}]

set out [open $::env(FLAT_PATHS) w]
foreach tile $tile_names {
  set inputs [registers [list $tile/in_rd*_q*]]
  set outputs [registers [list $tile/out_wr_*_q*]]
  foreach {direction from to} [list bank_to_tile $bank_reads $inputs tile_to_bank $outputs $bank_writes] {
    set worst [worst_path $from $to $check]
    if {![llength $worst]} {
      puts "FLAT ERROR: no timed path $direction for $tile"
      exit 1
    }
    lassign $worst slack start end hops
    puts $out [join [list path $tile $direction $corner $check_name [format %.3f $slack] $start $end] "\t"]
    foreach hop $hops { puts $out [join [list hop {*}$hop] "\t"] }
    puts [format "FLAT %s %s %s %s %.3f ns" $tile $direction $corner $check_name $slack]
  }
}
close $out
