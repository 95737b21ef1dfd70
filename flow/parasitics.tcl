# Wire values for estimates and the grid analysis

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires as on M5, where the router takes the tree's long wires
set_wire_rc -clock -layer M5

# M8 and M9 carry the supply mesh but have no resistance in the platform,
# which stops the grid analysis: take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
