# LIBRARIES AND DESIGN AT EVERY CORNER
# CORNERS names the corners, and each corner's Liberty files, macro views
# included, are in the variable of its name in capitals with _LIB_FILES added.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(INPUT)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]

# Setup and hold at each corner, written to the log and with the worst paths to
# REPORTS/LABEL_MODE.rpt. Parasitics must be set beforehand.
proc report_corner_timing {label} {
  set mode $::env(SIGNOFF_MODE)
  file mkdir $::env(REPORTS)
  set report $::env(REPORTS)/${label}_$mode.rpt
  close [open $report w]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "timing %s %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $label $mode $corner $setup $total $hold $hold_total]
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators >> $report
  }
  report_design_area
}
