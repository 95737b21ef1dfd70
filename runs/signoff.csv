name,figure,value
pdcch_frontend,bench_delivery_cycles,4196
pdcch_frontend,cell_area_um2,15930.7
pdcch_frontend,core_area_um2,62156.2
pdcch_frontend,die_area_um2,64373.3
pdcch_frontend,excepted_endpoints,932
pdcch_frontend,exceptions,9
pdcch_frontend,hold_slack_ns,0.008898
pdcch_frontend,max_delays_ns,1.489
pdcch_frontend,period_ns,0.889
pdcch_frontend,power_mw,79.14
pdcch_frontend,setup_slack_ns,0.023145
pdcch_frontend,synth_cells,82178
pdcch_frontend,timed_endpoints,94890
pdcch_frontend,wire_length_um,832226
