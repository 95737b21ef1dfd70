# Worst setup and hold slack of one layout at one corner, from a given SDC
#
# Run from the project root with WORST_SLACK_LEFS, _DEF, _LIBS, _SDC, _SPEF
# and _CORNER in the environment. Prints one line for setup and one for hold
# ("worst slack CORNER setup|hold PS"), then the three worst endpoints of
# each. The constraints are read as the sign-off command's modes read them:
# clocks propagated, the tree taken as built.

foreach lef $::env(WORST_SLACK_LEFS) {
  read_lef $lef
}
read_def $::env(WORST_SLACK_DEF)
foreach lib $::env(WORST_SLACK_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(WORST_SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SLACK_SPEF)

set corner $::env(WORST_SLACK_CORNER)
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "worst slack: no $check path found"
  }
  puts [format "worst slack %s %s %.1f" $corner $check [get_property [lindex $paths 0] slack]]
}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 3 -format end
}
