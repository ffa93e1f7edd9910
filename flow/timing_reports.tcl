# Setup at the slow corner and hold at the fast one, on wires estimated from the placement
# and with ideal clocks.
proc puts_summary {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc write_timing_reports {stem} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $reports/${stem}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $reports/${stem}_hold.rpt
  report_worst_slack -max -digits 3 > $reports/${stem}_summary.rpt
  report_tns -max -digits 3 >> $reports/${stem}_summary.rpt
  report_worst_slack -min -digits 3 >> $reports/${stem}_summary.rpt
  report_tns -min -digits 3 >> $reports/${stem}_summary.rpt
  foreach corner {slow fast} {
    puts_summary $reports/${stem}_summary.rpt "hold at the $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end \
      >> $reports/${stem}_summary.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout >> $reports/${stem}_summary.rpt
  report_design_area >> $reports/${stem}_summary.rpt
}
