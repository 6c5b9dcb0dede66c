# The stock final report reads its SPEF once for both corners, which leaves the fast corner's hold
# figure apart from sign-off's. Each corner reads the SPEF again on its own, and the worst paths of
# each are written to 6_corner_slack.rpt.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_corner_slack.rpt
file delete $report
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end >> $report
  }
}
report_check_types -max_slew -max_capacitance -violators >> $report
