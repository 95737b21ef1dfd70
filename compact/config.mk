# Layout settings of the compact derivative of pdcch_frontend
#
# The derivative is laid out with release 1.1's settings and hooks in flow/,
# read from there, except where this file names its own.

include $(abspath flow/config.mk)

# Synthesis of the derivative's copy of release 1.2's RTL
export SYNTH_NETLIST_FILES = $(abspath build/compact/synth/pdcch_frontend.v)
export SDC_FILE = $(abspath compact/pdcch_frontend_compact_flow.sdc)
export LAYOUT_SDC_FILE = $(abspath compact/pdcch_frontend_compact_flow.sdc)

# Floorplan: the outline at 65% with the spare cells counted, release 1.1's
# SRAM rows, and release 1.2's pins in their order spread along the new edges
export PRE_FLOORPLAN_TCL = $(abspath compact/outline.tcl)
export FOOTPRINT_TCL = $(abspath compact/pin_placement.tcl)

# Spare cell groups, fixed after global placement. The scan chains are
# stitched before, so the spare flops stay off them.
export POST_GLOBAL_PLACE_TCL = $(abspath compact/spare_cells.tcl)
export SPARE_GROUPS = 80

# Placement: the rows fill to about 55% at the start and 65% at the end
export PLACE_DENSITY = 0.70

# Clock tree step with the derivative's SRAM clock lead plan, the speed
# grade's scan order step, and the spare flops held from the repairs
export POST_CTS_TCL = $(abspath compact/clock_finish.tcl)
