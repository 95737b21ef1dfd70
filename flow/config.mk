# Layout settings for pdcch_frontend

export DESIGN_NAME = pdcch_frontend
export DESIGN_NICKNAME = pdcch_frontend
export PLATFORM = asap7

# Synthesis
export SYNTH_NETLIST_FILES = $(abspath build/flow/synth/pdcch_frontend.v)
export SDC_FILE = $(abspath constraints/pdcch_frontend_flow.sdc)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(abspath flow/outline.tcl)
export POST_FLOORPLAN_TCL = $(abspath flow/scan_swap.tcl)
export MACRO_PLACEMENT_TCL = $(abspath flow/macro_placement.tcl)
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(abspath flow/power_grid.tcl)

# Pins of the committed pin table, placed and fixed at the floorplan. The
# flow's pin placer, which the place stage still runs, then leaves them
# (flow/pin_placement.tcl gives it only the sides, and it would put the pins
# where this netlist's placement pulls them).
export FOOTPRINT_TCL = $(abspath flow/fixed_pins.tcl)
export PIN_TABLE = $(abspath views/pdcch_frontend_pins.tsv)

# Placement
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pin_placement.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/scan_stitch.tcl)
export POST_DETAIL_PLACE_TCL = $(abspath flow/place_report.tcl)
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Routing layers: signals on M2 to M7, supply on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Stage checks and saved layouts
export POST_SYNTH_TCL = $(abspath flow/check_constraints.tcl)
export POST_MACRO_PLACE_TCL = $(abspath flow/check_macros.tcl)
export POST_PDN_TCL = $(abspath flow/check_supply.tcl)
export POST_GLOBAL_PLACE_TCL = $(abspath flow/save_global_place.tcl)

# Clock tree, routing and final layout
#
# The tree is built with the SRAM clock pins taken off, which are then hung
# on the register tree. Port budgets need the built tree, so the constraints
# are read again before the timing repair of the tree step.
export LAYOUT_SDC_FILE = $(abspath constraints/pdcch_frontend_flow.sdc)
export LAYER_PARASITICS_FILE = $(abspath flow/parasitics.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(abspath flow/clock_prepare.tcl)
export POST_CTS_TCL = $(abspath flow/clock_finish.tcl)
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/global_route_report.tcl)
export POST_DETAIL_ROUTE_TCL = $(abspath flow/detail_route_report.tcl)
export POST_FINAL_REPORT_TCL = $(abspath flow/final_timing.tcl)
