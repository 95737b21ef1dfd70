# Layout views of the final database

read_db $::env(VIEWS_DB)
set folder $::env(VIEWS_FOLDER)

# Write the DEF that the LEF and the pin order are checked against
write_def $folder/pdcch_frontend.def

# Write the abstract with every used routing layer blocked over the die;
# scripts/views.py then keeps the blockages on M1 to M7 only
write_abstract_lef -bloat_occupied_layers $folder/pdcch_frontend_abstract.lef

# Write the gate netlist without taps, fill and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/pdcch_frontend.v
puts "views: DEF, abstract LEF and netlist written to $folder"
