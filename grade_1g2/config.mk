# Layout settings of the 1.2 GHz speed grade of pdcch_frontend
#
# The speed grade is laid out with release 1.1's settings and hooks in
# flow/, read from there, except where this file names its own.

include $(abspath flow/config.mk)

# Synthesis of release 1.2's RTL with the speed grade's constraints
export SYNTH_NETLIST_FILES = $(abspath build/1g2/synth/pdcch_frontend.v)
export SDC_FILE = $(abspath grade_1g2/pdcch_frontend_1g2_flow.sdc)
export LAYOUT_SDC_FILE = $(abspath grade_1g2/pdcch_frontend_1g2_flow.sdc)

# Pins of release 1.2, from its pin table, placed and fixed at the floorplan
export PIN_TABLE = $(abspath views/eco1/pdcch_frontend_pins.tsv)

# Clock tree step with the speed grade's SRAM clock lead plan
export POST_CTS_TCL = $(abspath grade_1g2/clock_finish.tcl)
