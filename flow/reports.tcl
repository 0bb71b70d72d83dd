# ============================================================================
# reports.tcl
# Timing and area reports of a flow stage
# ============================================================================

proc report_stage {name} {
  global build_dir
  set report $build_dir/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}
