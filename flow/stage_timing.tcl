# Setup and hold at both corners, as one line and a report file

proc stage_timing {stage} {
  set line [format "%s timing:" $stage]
  foreach corner {slow fast} {
    append line [format " %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f;" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [string trimright $line ";"]

  set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report_file
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $report_file
  report_checks -path_delay min -corner slow -group_path_count 3 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  puts "$stage timing: paths in $report_file"
}

# Stop on an untimed endpoint, clock pin or port; an input port that drives
# nothing, such as an unused AHB control bit, has nothing to time
proc check_timed {} {
  set block [ord::get_db_block]
  with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
  }
  set left {}
  set unused 0
  foreach line [split $gaps \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      incr unused
      continue
    }
    lappend left $name
  }
  if {[llength $left]} {
    puts $gaps
    utl::error FLW 72 "The constraints leave [llength $left] endpoints, clocks or ports untimed"
  }
  puts "Constraints: every endpoint, clock pin and port is timed ($unused unused input ports)"
}
