# Router markers and saved layout after detailed routing

set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
set markers 0
if {[file exists $report_file]} {
  set channel [open $report_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "Detailed route: $markers markers left in $report_file"
write_def $::env(RESULTS_DIR)/5_2_route.def
