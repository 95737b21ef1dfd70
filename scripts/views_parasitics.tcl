# Parasitics and clock arrivals at one corner

source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(VIEWS_CORNER)
set folder $::env(VIEWS_FOLDER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)

# Extract with the kit's rules, which hold one model for every corner
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $folder/pdcch_frontend_$corner.spef
read_spef $folder/pdcch_frontend_$corner.spef

# Read the functional constraints as sign-off does, with the tree built:
# release 1.1's, or VIEWS_SDC for another part
set ::clock_tree_built 1
set sdc constraints/pdcch_frontend_func.sdc
if {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne ""} {
  set sdc $::env(VIEWS_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Measure the mean arrival that the port budgets count from, and the spread
# of the register clock pins, each midway between its early and late arrival
set out [open $folder/clocks_$corner.tsv w]
puts $out "clock\tcorner\tregisters\tmean_ps\tmin_ps\tmax_ps"
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "views: no registers on $clock"
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $corner [llength $arrivals] \
    [mean_clock_arrival $clock] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $out
puts "views: $corner parasitics and clock arrivals written"
