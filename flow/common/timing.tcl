# Setup summary and worst paths at estimated parasitics, written to the log and
# to REPORTS/LABEL_MODE.rpt.
proc report_placed_timing {label} {
  estimate_parasitics -placement
  set mode $::env(SIGNOFF_MODE)
  set report $::env(REPORTS)/${label}_$mode.rpt
  file mkdir $::env(REPORTS)
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "timing %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $label $mode $setup $total $hold]
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
