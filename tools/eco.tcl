# Timing ECO on the routed layout
#
# Run by tools.mk in the flow's environment. It repairs setup and hold on
# extracted wires at SS and FF with laypnr's repair_routed_timing, which
# routes and extracts again after each round and takes back a round that
# loses, then fills and saves the layout for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Constraints without the class margins of the placement repair
set ::clock_tree_built 1
set ::hold_class_margins 0
set here [pwd]
cd [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname $::env(LAYER_PARASITICS_FILE)] stage_timing.tcl]

# Extract, and give the parasitics to both corners
proc extract_both {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Slack before the ECO
define_process_corner -ext_model_index 0 X
extract_both
stage_timing 5_eco_before

# Repair on extracted wires, with fillers out of the way
remove_fillers
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 30]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Slack after the ECO, on a fresh extraction
extract_both
stage_timing 5_eco
write_db $::env(RESULTS_DIR)/5_eco.odb
