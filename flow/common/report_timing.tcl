# DESIGN
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind the tree the port delays count from the mean clock arrival, which
# needs the parasitics before the constraints are read. Estimates are made
# again after the constraints, which set the loads of the ports.
proc load_parasitics {} {
  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
if {$::env(REPORT_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_TREE)} { set_propagated_clock [all_clocks] }
load_parasitics

# REPORTS
set out $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out.hold.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $out.setup_ends.rpt
check_setup -verbose > $out.check_setup.rpt
report_worst_slack -max -digits 3 > $out.summary.rpt
report_tns -max -digits 3 >> $out.summary.rpt
report_worst_slack -min -digits 3 >> $out.summary.rpt
report_tns -min -digits 3 >> $out.summary.rpt
if {[info exists ::clock_tree_built]} {
  report_clock_latency -digits 3 > $out.latency.rpt
  report_clock_skew -digits 3 >> $out.latency.rpt
  report_clock_skew -hold -digits 3 >> $out.latency.rpt
}
