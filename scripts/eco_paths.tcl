source [file join [file dirname [info script]] flat_load.tcl]

# NEW PATHS OF THE ECO
# Worst setup and hold slack through each new net, in the session's mode and
# corner. A net that no timed path crosses fails the run.
set status 0
set out [open $::env(FLAT_OUT).tsv w]
puts $out "net\tmode\tcorner\tsetup (ns)\thold (ns)\tstartpoint\tendpoint"
foreach name $::env(ECO_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FLAT ERROR: no net $name"
    exit 1
  }
  set row [list $name $::env(FLAT_MODE) $corner]
  set ends {}
  foreach check {max min} {
    set path [find_timing_paths -through $net -path_delay $check -group_path_count 1]
    if {![llength $path]} {
      lappend row -
      continue
    }
    set slack [get_property $path slack]
    lappend row [format %.3f $slack]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      puts "FLAT FAIL: $name $check slack $slack"
      set status 1
    }
  }
  if {[lrange $row 3 4] eq {- -}} {
    puts "FLAT FAIL: no timed path through $name in $::env(FLAT_MODE) mode"
    set status 1
  }
  puts $out [join [concat $row $ends] "\t"]
  puts "FLAT eco [join [lrange $row 0 4] { }]"
}
close $out
exit $status
