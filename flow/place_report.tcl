# Timing and saved layout after detailed placement

write_def $::env(RESULTS_DIR)/3_place.def
source [file join [file dirname [info script]] check_constraints.tcl]

# Slack at the slow corner with placement parasitics
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 >> $report_file
foreach clock {core_clk fabric_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
  puts [format "Placement timing: %s WNS %.1f ps" $clock [get_property [lindex $paths 0] slack]]
}
puts [format "Placement timing: WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "Placement timing: hold WNS %.1f ps (fast corner)" [worst_slack -min -corner fast]]

# Worst setup path of each unit among the 3000 worst endpoints, with the
# number of those paths that start and end in the unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  foreach side {startpoint endpoint} {
    set name [get_full_name [get_property $path $side]]
    set unit [expr {[regexp {^((g_[a-z0-9_]+\[[0-9]+\]\.)?u_[a-z0-9_]+)[./]} $name -> found] ? $found : "(top)"}]
    dict set units $unit $side [expr {[dict exists $units $unit $side] ? [dict get $units $unit $side] + 1 : 1}]
    if {![dict exists $units $unit worst] || $slack < [dict get $units $unit worst]} {
      dict set units $unit worst $slack
      dict set units $unit path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}
set table $::env(REPORTS_DIR)/3_place_units.rpt
set channel [open $table w]
puts $channel [format "%-32s %10s %8s %8s  %s" unit worst_ps starts ends worst_path]
set rows {}
dict for {unit entry} $units {
  lappend rows [list $unit [dict get $entry worst] \
    [expr {[dict exists $entry startpoint] ? [dict get $entry startpoint] : 0}] \
    [expr {[dict exists $entry endpoint] ? [dict get $entry endpoint] : 0}] [dict get $entry path]]
}
foreach row [lsort -real -index 1 $rows] {
  puts $channel [format "%-32s %10.1f %8d %8d  %s" {*}$row]
}
close $channel
puts "Placement timing: failing paths by unit in $table"
