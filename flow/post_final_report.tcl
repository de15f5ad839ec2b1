# slack per corner
# The stock report reads the extracted parasitics once, for one corner only, so each corner reads them here
# before its worst slack is written.
set spef $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_corner_slack.rpt
file delete $report
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set stream [open $report a]
    puts $stream "$corner corner, [dict get {max setup min hold} $delay]"
    close $stream
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $report
  }
}
puts [exec cat $report]
