source [file join [file dirname [info script]] flat_load.tcl]

# SINKS
# Rising-edge registers of each clock, and the clock pins of the banks (A_CLK,
# B_CLK), which are no registers to the timer.
set core_sinks [all_registers -clock_pins -rise_clock [get_clocks core_clk] -edge_triggered]
set apb_sinks [all_registers -clock_pins -rise_clock [get_clocks apb_clk] -edge_triggered]
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set bank_sinks {}
foreach port {A_CLK B_CLK} {
  lappend bank_sinks {*}[get_pins -of_objects $banks -filter "lib_pin_name == $port"]
}
if {![llength $core_sinks] || ![llength $apb_sinks] || [llength $bank_sinks] != 2 * [llength $banks]} {
  puts "FLAT ERROR: core_clk reaches [llength $core_sinks] registers, apb_clk [llength $apb_sinks], and the banks have [llength $bank_sinks] clock pins"
  exit 1
}

# Stream port registers: the core_clk registers that capture an s_axis_* or
# m_axis_* input or drive such an output. The chip's host interface block
# balances its own stream registers to these.
set stream_cells {}
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
foreach {role pins} [list capture [get_fanout -from $stream_inputs -endpoints_only -flat] \
                       launch [get_fanin -to $stream_outputs -startpoints_only -flat]] {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set stream_cells [get_full_name $cell] $role 1 }
  }
}

# INSERTION
# Each sink's insertion is the mean of its early and late arrival, which takes
# the 5% derates out again. The late arrival is kept as well, for the largest
# insertion under derating.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    puts "FLAT ERROR: no clock arrives at [get_full_name $pin]"
    exit 1
  }
  list [expr {($early + $late) / 2}] $late [get_full_name $pin]
}

set rows {}
set stream_roles {capture 0 launch 0}
set bank_names [lmap pin $bank_sinks { get_full_name $pin }]
foreach pin $core_sinks {
  if {[get_full_name $pin] in $bank_names} continue
  set row [insertion $pin]
  set name [lindex $row 2]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set group engine
  if {[regexp {^(u_tile[^/]*)/} $name -> tile]} { set group $tile }
  dict lappend rows $group $row
  if {[dict exists $stream_cells $cell]} {
    dict lappend rows stream $row
    foreach role [dict keys [dict get $stream_cells $cell]] { dict incr stream_roles $role }
  }
}
foreach pin $bank_sinks { dict lappend rows banks [insertion $pin] }
dict set rows all [concat {*}[lmap group [dict keys $rows] {
  if {$group eq "stream"} continue
  dict get $rows $group
}]]
dict set rows apb_clk [lmap pin $apb_sinks { insertion $pin }]

if {![dict exists $rows stream]} {
  puts "FLAT ERROR: no core_clk register captures or drives a stream port"
  exit 1
}

proc statistics {rows} {
  set values [lmap row $rows { lindex $row 0 }]
  set late [lmap row $rows { lindex $row 1 }]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  list [llength $values] $minimum $maximum [expr {$maximum - $minimum}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$late]
}

# REPORT
set max_insertion $::env(FLAT_MAX_INSERTION)
set max_skew $::env(FLAT_MAX_SKEW)
set order {engine u_tile0 u_tile1 u_tile2 u_tile3 banks all stream apb_clk}

set report [open $::env(FLAT_CLOCK_REPORT) w]
puts $report "Clock insertion, $corner corner, mode $::env(FLAT_MODE)"
puts $report ""
puts $report [format "%-10s %-9s %6s %8s %8s %8s %8s %8s" clock group sinks min max skew mean late]
foreach group $order {
  lassign [statistics [dict get $rows $group]] count minimum maximum skew mean late
  set clock [expr {$group eq "apb_clk" ? "apb_clk" : "core_clk"}]
  set label [expr {$group eq "apb_clk" ? "registers" : $group}]
  puts $report [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $label $count $minimum $maximum $skew $mean $late]
}
puts $report ""
puts $report "Times in ns from the clock port. Insertion is the mean of the early and late"
puts $report "arrival at each sink, and skew is max minus min within the group. Late is the"
puts $report "largest late arrival, with derates. The row all holds every core_clk sink once."
puts $report [format "The %d stream registers are also counted in engine (%d capture an input, %d drive an output)." \
  [llength [dict get $rows stream]] [dict get $stream_roles capture] [dict get $stream_roles launch]]
puts $report [format "Targets on all core_clk sinks: late at most %.3f ns, skew at most %.3f ns." $max_insertion $max_skew]
puts $report ""
set all [lsort -real -index 0 [dict get $rows all]]
set stream [lsort -real -index 0 [dict get $rows stream]]
puts $report "Earliest core_clk sinks"
foreach row [lrange $all 0 4] { puts $report [format "  %8.3f  %s" {*}[lreplace $row 1 1]] }
puts $report "Latest core_clk sinks"
foreach row [lrange $all end-4 end] { puts $report [format "  %8.3f  %s" {*}[lreplace $row 1 1]] }
puts $report "Earliest and latest stream registers"
foreach row [list [lindex $stream 0] [lindex $stream end]] { puts $report [format "  %8.3f  %s" {*}[lreplace $row 1 1]] }
close $report

lassign [statistics [dict get $rows all]] count minimum maximum skew mean late
lassign [statistics [dict get $rows stream]] stream_count stream_min stream_max stream_skew
lassign [statistics [dict get $rows apb_clk]] apb_count apb_min apb_max apb_skew
puts [format "FLAT clock %s: core_clk %d sinks, insertion %.3f to %.3f ns, late %.3f ns, skew %.3f ns" \
  $corner $count $minimum $maximum $late $skew]
puts [format "FLAT clock %s: stream registers %d, insertion %.3f to %.3f ns, skew %.3f ns" \
  $corner $stream_count $stream_min $stream_max $stream_skew]
puts [format "FLAT clock %s: apb_clk %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
  $corner $apb_count $apb_min $apb_max $apb_skew]

# TARGETS
set missed {}
if {$late > $max_insertion} { lappend missed [format "insertion %.3f ns over %.3f ns" $late $max_insertion] }
if {$skew > $max_skew} { lappend missed [format "skew %.3f ns over %.3f ns" $skew $max_skew] }
if {[llength $missed]} {
  puts "FLAT FAIL: core_clk at the $corner corner, [join $missed {, }]"
  exit 1
}
puts "FLAT PASS: core_clk at the $corner corner"
