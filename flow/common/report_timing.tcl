# DESIGN
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
