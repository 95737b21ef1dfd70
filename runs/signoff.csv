name,figure,value
pdcch_frontend,bench_delivery_cycles,4196
pdcch_frontend,cell_area_um2,15869.4
pdcch_frontend,core_area_um2,62156.2
pdcch_frontend,die_area_um2,64373.3
pdcch_frontend,excepted_endpoints,932
pdcch_frontend,exceptions,9
pdcch_frontend,hold_slack_ns,0.011805
pdcch_frontend,max_delays_ns,1.489
pdcch_frontend,period_ns,0.889
pdcch_frontend,power_mw,50.142
pdcch_frontend,setup_slack_ns,0.026207
pdcch_frontend,synth_cells,82306
pdcch_frontend,timed_endpoints,94950
pdcch_frontend,wire_length_um,817451
