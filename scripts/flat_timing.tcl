source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out.hold.rpt
write_sdc -no_timestamp -digits 6 $out.sdc

set worst {}
foreach side {max min} {
  set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    puts "FLAT ERROR: no timed path for the $side check"
    exit 1
  }
  set path [lindex $path 0]
  dict set worst $side [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lassign [dict get $worst max] setup setup_start setup_end
lassign [dict get $worst min] hold hold_start hold_end
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set summary [open $out.summary.rpt w]
puts $summary "mode $mode, corner $corner"
puts $summary [format "setup worst %.3f ns, total %.3f ns, %s -> %s" $setup $setup_tns $setup_start $setup_end]
puts $summary [format "hold worst %.3f ns, total %.3f ns, %s -> %s" $hold $hold_tns $hold_start $hold_end]
close $summary
puts [format "FLAT %s %s setup %.3f ns (total %.3f) hold %.3f ns (total %.3f)" \
  $mode $corner $setup $setup_tns $hold $hold_tns]

# CHECK_SETUP
# Items that the engine's own sign-off run leaves exactly as here. Any other
# item fails the run.
# - The reset ports have no input delay in sign-off either. Their paths are
#   bounded by set_max_delay from the ports, and hold is not checked on them.
# - The first stage of the APB side's core reset synchronizer takes core_rst_n
#   alone on its D pin, so its only path is that bounded one, which the timer
#   does not count as a constraint.
# - apb_paddr[1:0] are byte address bits that the APB slave never reads.
set expected {
  "input ports missing set_input_delay" {apb_rst_n core_rst_n}
  "unconstrained endpoints" {apb_paddr[0] apb_paddr[1] u_apb.u_core_reset_sync.meta_q$_DFF_PN0_/D}
}
with_output_to_variable check { check_setup -verbose }
set report [open $out.check_setup.rpt w]
puts -nonewline $report $check
close $report

set found {}
set heading ""
foreach line [split $check "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
    regsub {input port missing} $heading {input ports missing} heading
    regsub {unconstrained endpoint$} $heading {unconstrained endpoints} heading
    dict lappend found $heading
    continue
  }
  if {$heading eq "" || ![regexp {^\s+(\S.*)$} $line -> item]} {
    puts "FLAT ERROR: check_setup printed a line that is not understood: $line"
    exit 1
  }
  dict lappend found $heading $item
}

# Spare flops of both levels have their clock pins tied low until an ECO
# uses them, so their clock pins are unclocked; they are left out by name.
set unexpected {}
set spares 0
dict for {heading items} $found {
  set allowed [expr {[dict exists $expected $heading] ? [dict get $expected $heading] : {}}]
  if {![dict exists $expected $heading] && ![llength $items]} { lappend unexpected $heading }
  foreach item $items {
    if {$heading eq "unclocked register/latch pins" && [regexp {^(u_tile\d/)?spare_f\d+_sdfrbpq_1/CLK$} $item]} {
      incr spares
    } elseif {$item ni $allowed} {
      lappend unexpected "$heading: $item"
    }
  }
}
puts "FLAT check_setup: $spares spare flop clock pins left out"
dict for {heading items} $found { puts "FLAT check_setup: [llength $items] $heading" }
if {[llength $unexpected]} {
  foreach item [lrange $unexpected 0 19] { puts "FLAT FAIL: check_setup, $item" }
  puts "FLAT FAIL: check_setup reports [llength $unexpected] items that sign-off does not leave open"
  exit 1
}

# VERDICT
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL: negative slack in mode $mode at the $corner corner"
  exit 1
}
puts "FLAT PASS: mode $mode, $corner corner"
