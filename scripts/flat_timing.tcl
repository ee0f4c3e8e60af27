source [file join [file dirname [info script]] flat_load.tcl]

# REPORTS
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out.hold.rpt
check_setup -verbose > $out.check_setup.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set summary [open $out.summary.rpt w]
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "corner $corner"
puts $summary "engine [expr {$routed ? {routed} : {not routed}}], clock tree [expr {$tree ? {built} : {not built}}]"
puts $summary [format "setup worst %.3f ns, total %.3f ns" $setup $setup_tns]
puts $summary [format "hold worst %.3f ns, total %.3f ns" $hold $hold_tns]
close $summary
puts [format "FLAT %s %s setup %.3f ns (total %.3f) hold %.3f ns (total %.3f)" \
  $::env(FLAT_MODE) $corner $setup $setup_tns $hold $hold_tns]

# VERDICT
# Slack on an unrouted engine is an estimate and is not judged.
if {!$routed} {
  puts "FLAT ESTIMATE: not judged, the engine is not routed"
  exit 0
}
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL: negative slack in mode $::env(FLAT_MODE) at the $corner corner"
  exit 1
}
puts "FLAT PASS: mode $::env(FLAT_MODE), $corner corner"
