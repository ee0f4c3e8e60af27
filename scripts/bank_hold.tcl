# HOLD AT THE BANKS' INPUTS
# For every bank input that a cell drives (tied pins are left out), the worst
# hold path of one corner is split into what the macro asks and what the
# channel gives:
#   hold      the macro's hold time at the slews seen (the check's margin)
#   bank_clk  the clock's arrival at the bank's clock pin
#   q         the launching register's output arrival (its clock plus
#             clock-to-output)
#   wire      everything on the data path that is not a hold cell
#   cells     the delay of the hold cells on the path, and their number
#   need      the delay that the pin needs beyond the register and wire, so
#             that hold is met with no margin (negative: none is needed)
#   slack     the check's slack as laid out
# A hold cell is an instance whose name starts with "hold" or whose master is
# one of the kit's delay cells.
#
# Inputs (environment): BH_CORNER (slow or fast), BH_LIBS (that corner's
# Liberty), BH_ODB, BH_SDC,
# BH_OUT (TSV written), BH_SPEF (parasitics) or BH_RC (wire values for an
# estimate on placement, or on global routes when the database has them, with
# BH_ESTIMATE set to placement or global_routing).

proc bh_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BANK HOLD ERROR: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file isfile $path]} {
      puts "BANK HOLD ERROR: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

# The wire values are set by corner name, so the corner is named as in the flow.
define_corners $::env(BH_CORNER)
foreach lib [bh_file BH_LIBS] { read_liberty -corner $::env(BH_CORNER) $lib }
read_db [bh_file BH_ODB]
if {[info exists ::env(BH_SPEF)] && $::env(BH_SPEF) ne ""} {
  read_spef [bh_file BH_SPEF]
} else {
  source [bh_file BH_RC]
  if {$::env(BH_ESTIMATE) eq "global_routing"} {
    global_route -allow_congestion
  }
  estimate_parasitics -$::env(BH_ESTIMATE)
}
set ::clock_tree_built 1
read_sdc [bh_file BH_SDC]
set_propagated_clock [all_clocks]

proc bh_class {pin_name} {
  regsub {^[AB]_} $pin_name {} base
  regsub {\[.*$} $base {} base
  switch -- $base {
    DIN { return data }
    BM { return mask }
    ADDR { return address }
    MEN - WEN - REN { return enable }
    default { return other }
  }
}

proc bh_is_hold_cell {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  return [expr {[string match hold* $name] || [string match sg13g2_dlygate* $master]}]
}

set out [open $::env(BH_OUT) w]
puts $out [join {pin class bank hold bank_clk q wire cells cell_count need slack} \t]
set count 0
set unconstrained 0
foreach bank [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver ""
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $other }
    if {$driver eq ""} continue
    if {[string match sg13g2_tie* [get_property [$driver instance] ref_name]]} continue
    if {[get_property $pin is_register_clock]} continue
    set ends [find_timing_paths -path_delay min -to $pin]
    if {[llength $ends] == 0} {
      incr unconstrained
      puts "BANK HOLD unconstrained [get_full_name $pin]"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set first [lindex $points 0]
    if {[get_property [get_property $first pin] direction] ne "output"} { set first [lindex $points 1] }
    set q [get_property $first arrival]
    set cells 0.0
    set cell_count 0
    set previous ""
    foreach point $points {
      set at [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$at instance]
      if {$previous ne "" && [get_property $at direction] eq "output" && [bh_is_hold_cell $inst]} {
        set cells [expr {$cells + $arrival - $previous}]
        incr cell_count
      }
      set previous $arrival
    }
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set required [expr {[$end data_required_time] * 1e9}]
    set wire [expr {$arrival - $q - $cells}]
    set need [expr {$required - ($arrival - $cells)}]
    set name [get_full_name $pin]
    regsub {^.*/} $name {} pin_name
    puts $out [join [list $name [bh_class $pin_name] [get_full_name $bank] \
      [format %.4f [expr {[$end margin] * 1e9}]] [format %.4f [expr {[$end target_clk_delay] * 1e9}]] \
      [format %.4f $q] [format %.4f $wire] [format %.4f $cells] $cell_count [format %.4f $need] \
      [format %.4f [expr {[$end slack] * 1e9}]]] \t]
    incr count
  }
}
close $out
puts "BANK HOLD pins $count unconstrained $unconstrained"
if {$count == 0 || $unconstrained > 0} {
  puts "BANK HOLD ERROR: no bank input was timed, or some were not constrained"
  exit 1
}
