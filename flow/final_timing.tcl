# Final timing with the extracted parasitics read at each corner

source [file join [file dirname [info script]] stage_timing.tcl]

# Constraints without the hold margins of the placement repair
set ::clock_tree_built 1
set ::hold_class_margins 0
set here [pwd]
cd [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]

# The stock report reads the extracted parasitics once, for one corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_timing 6_final
report_clock_skew > $::env(REPORTS_DIR)/6_final_clock_skew.rpt
report_design_area
