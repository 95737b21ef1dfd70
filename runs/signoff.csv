name,figure,value
pdcch_frontend,bench_delivery_cycles,4196
pdcch_frontend,cell_area_um2,16922
pdcch_frontend,core_area_um2,61274.5
pdcch_frontend,die_area_um2,63475.7
pdcch_frontend,excepted_endpoints,932
pdcch_frontend,exceptions,9
pdcch_frontend,hold_slack_ns,0.009141
pdcch_frontend,max_delays_ns,1.489
pdcch_frontend,period_ns,0.889
pdcch_frontend,power_mw,78.6965
pdcch_frontend,setup_slack_ns,0.029041
pdcch_frontend,synth_cells,79961
pdcch_frontend,timed_endpoints,88662
pdcch_frontend,wire_length_um,794006
