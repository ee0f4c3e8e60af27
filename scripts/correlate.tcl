# INPUTS
proc corr_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CORR ERROR: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file isfile $path]} {
      puts "CORR ERROR: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

set corner $::env(CORR_CORNER)
set out $::env(CORR_OUT)
set sdc [corr_file CORR_SDC]
set rc [corr_file CORR_RC]
file mkdir [file dirname $out]

# DESIGN
# Only this corner's Liberty is loaded, under the corner's own name, so that
# wire values set for that corner apply.
define_corners $corner
foreach lib [corr_file CORR_LIBS] { read_liberty -corner $corner $lib }
read_db [corr_file CORR_ODB]
source $rc
source [corr_file CORR_LAYERS]

# CLASSES
# Paths are grouped by what launches and captures them: the tiles' pins, the
# banks' pins, the ports, and the engine's own registers.
proc corr_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [get_property [$pin instance] ref_name]
  if {[string match mce_tile* $master]} { return tile }
  if {[string match RM_IHPSG13* $master]} { return bank }
  return cell
}

proc corr_class {start end} {
  set from [corr_kind $start]
  set to [corr_kind $end]
  if {$from eq "port" || $to eq "port"} { return ports }
  if {$to eq "tile"} { return to_tile }
  if {$from eq "tile"} { return from_tile }
  return inside
}

# LONG NETS
# The worst transition at any load of each net in the list (name and routed
# length, tab apart).
proc corr_slews {view} {
  global out corner
  set list [open [corr_file CORR_NETS]]
  set file [open $out.$view.slew.tsv w]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} continue
    lassign [split $line \t] name length
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      puts "CORR ERROR: net $name not found"
      exit 1
    }
    set worst 0.0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver [get_property [get_cells -of_objects $pin] ref_name] ; continue }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    puts $file [join [list $view $corner $name $length $driver [format %.4f $worst]] \t]
  }
  close $list
  close $file
}

proc corr_dump {view} {
  global out corner
  set file [open $out.$view.tsv w]
  foreach delay {max min} {
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      if {$slack eq "INF" || $slack eq ""} continue
      puts $file [join [list $view $corner $delay [get_full_name $end] [get_full_name $start] \
        [corr_class $start $end] [format %.4f $slack]] \t]
    }
  }
  close $file
  if {[info exists ::env(CORR_NETS)] && $::env(CORR_NETS) ne ""} { corr_slews $view }
  puts [format "CORR %s %s setup %.3f hold %.3f" $view $corner [worst_slack -max] [worst_slack -min]]
}

# FLOW ESTIMATE
# The repair after global routing sees these wires: the global routes with
# the flow's layer resistance and capacitance.
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
corr_dump estimate

# EXTRACTIONS
# Each further view reads a SPEF of the same layout in place of the estimate.
foreach {view spef} $::env(CORR_SPEFS) {
  read_spef $spef
  corr_dump $view
}
puts "CORR DONE"
