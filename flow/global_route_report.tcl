# Timing and congestion after global routing

source [file join [file dirname [info script]] stage_timing.tcl]
estimate_parasitics -global_routing
stage_timing 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
