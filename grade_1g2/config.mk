# Layout settings of the 1.2 GHz speed grade of pdcch_frontend
#
# The speed grade is laid out with release 1.1's settings and hooks in
# flow/, read from there, except where this file names its own.

include $(abspath flow/config.mk)

# Synthesis of release 1.2's RTL with the speed grade's constraints
export SYNTH_NETLIST_FILES = $(abspath build/1g2/synth/pdcch_frontend.v)
export SDC_FILE = $(abspath grade_1g2/pdcch_frontend_1g2_flow.sdc)
export LAYOUT_SDC_FILE = $(abspath grade_1g2/pdcch_frontend_1g2_flow.sdc)
