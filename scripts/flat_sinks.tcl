source [file join [file dirname [info script]] flat_load.tcl]

# SINK ARRIVALS
# Every rising core_clk sink with its clock net and its insertion, the mean
# of the early and late arrival, as the clock check takes it.
set out [open $::env(FLAT_OUT) w]
puts $out "sink\tnet\tinsertion (ns)\tlate (ns)"
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk] -edge_triggered] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "FLAT ERROR: no clock arrives at [get_full_name $pin]"
    exit 1
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] $net [expr {($early + $late) / 2}] $late]
}
close $out
puts "FLAT sinks written to $::env(FLAT_OUT)"
