source [file join [file dirname [info script]] flat_load.tcl]

# SINKS
# Rising-edge registers of core_clk in the engine and the tiles, and the clock
# pins of the banks (A_CLK, B_CLK), which are no registers to the timer.
set clock [get_clocks core_clk]
set sinks [all_registers -clock_pins -rise_clock $clock -edge_triggered]
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
foreach port {A_CLK B_CLK} {
  foreach pin [get_pins -of_objects $banks -filter "lib_pin_name == $port"] {
    if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
  }
}
if {![llength $sinks]} {
  puts "FLAT ERROR: core_clk reaches no register"
  exit 1
}

# INSERTION
# Each sink's insertion is the mean of its early and late arrival, which takes
# the 5% derates out again. The late arrival is kept as well, for the largest
# insertion under derating.
set rows {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    puts "FLAT ERROR: core_clk does not reach [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  set group engine
  if {[regexp {^(u_tile[^/]*)/} $name -> tile]} { set group $tile }
  if {[lsearch -exact $banks [get_cells -of_objects $pin]] >= 0} { set group banks }
  lappend rows [list [expr {($early + $late) / 2}] $late $group $name]
}
set rows [lsort -real -index 0 $rows]

proc statistics {rows} {
  set values [lmap row $rows { lindex $row 0 }]
  set late [lmap row $rows { lindex $row 1 }]
  list [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$late]
}

# REPORT
set max_insertion $::env(FLAT_MAX_INSERTION)
set max_skew $::env(FLAT_MAX_SKEW)
lassign [statistics $rows] count maximum minimum mean late
set skew [expr {$maximum - $minimum}]

set report [open $::env(FLAT_CLOCK_REPORT) w]
puts $report "core_clk insertion, $corner corner, mode $::env(FLAT_MODE)"
puts $report "engine [expr {$routed ? {routed} : {not routed}}], clock tree [expr {$tree ? {built} : {not built}}]"
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s" group sinks max min mean skew late]
foreach group [lsort -unique [lmap row $rows { lindex $row 2 }]] {
  set members [lsearch -all -inline -index 2 -exact $rows $group]
  lassign [statistics $members] n high low average worst
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $group $n $high $low $average [expr {$high - $low}] $worst]
}
puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" all $count $maximum $minimum $mean $skew $late]
puts $report ""
puts $report "Times in ns from the core_clk port. Insertion is the mean of the early and"
puts $report "late arrival at each sink; 'late' is the largest late arrival, with derates."
puts $report [format "Targets: late insertion at most %.3f ns, skew at most %.3f ns." $max_insertion $max_skew]
puts $report ""
puts $report "Earliest sinks"
foreach row [lrange $rows 0 9] { puts $report [format "  %8.3f  %s" [lindex $row 0] [lindex $row 3]] }
puts $report "Latest sinks"
foreach row [lrange $rows end-9 end] { puts $report [format "  %8.3f  %s" [lindex $row 0] [lindex $row 3]] }
close $report

puts [format "FLAT clock %s: %d sinks, insertion max %.3f min %.3f mean %.3f ns, late max %.3f ns, skew %.3f ns" \
  $corner $count $maximum $minimum $mean $late $skew]

# TARGETS
set missed {}
if {$late > $max_insertion} { lappend missed [format "insertion %.3f ns over %.3f ns" $late $max_insertion] }
if {$skew > $max_skew} { lappend missed [format "skew %.3f ns over %.3f ns" $skew $max_skew] }
if {[llength $missed]} {
  puts "FLAT FAIL: core_clk at the $corner corner, [join $missed {, }]"
  exit 1
}
if {!$routed || !$tree} {
  puts "FLAT ESTIMATE: within the targets, but the engine is not routed"
  exit 0
}
puts "FLAT PASS: core_clk at the $corner corner"
