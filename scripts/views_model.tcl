# Timing model at one corner

source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(VIEWS_CORNER)
set folder $::env(VIEWS_FOLDER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_spef $folder/pdcch_frontend_$corner.spef

# The hand-off constraints have no port drivers and no derates. A driver on
# the clock port would be counted into every arc, and the model writer
# derates the checks but not the delays, so the model stays nominal.
set pdcch_corner $corner
read_sdc $folder/pdcch_frontend.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pdcch_frontend_$corner $folder/pdcch_frontend_${corner}_model.lib
puts "views: $corner timing model written"
