name,figure,value
pdcch_frontend,bench_delivery_cycles,4196
pdcch_frontend,cell_area_um2,15999.1
pdcch_frontend,core_area_um2,62156.2
pdcch_frontend,die_area_um2,64373.3
pdcch_frontend,excepted_endpoints,932
pdcch_frontend,exceptions,9
pdcch_frontend,hold_slack_ns,0.011835
pdcch_frontend,max_delays_ns,1.489
pdcch_frontend,period_ns,0.889
pdcch_frontend,power_mw,50.045
pdcch_frontend,setup_slack_ns,0.024465
pdcch_frontend,synth_cells,82815
pdcch_frontend,timed_endpoints,95820
pdcch_frontend,wire_length_um,857327
pdcch_frontend_1g2,bench_delivery_cycles,4196
pdcch_frontend_1g2,cell_area_um2,16208.6
pdcch_frontend_1g2,core_area_um2,62156.2
pdcch_frontend_1g2,die_area_um2,64373.3
pdcch_frontend_1g2,excepted_endpoints,1214
pdcch_frontend_1g2,exceptions,11
pdcch_frontend_1g2,hold_slack_ns,0.012197
pdcch_frontend_1g2,max_delays_ns,2.322
pdcch_frontend_1g2,period_ns,0.833
pdcch_frontend_1g2,power_mw,51.817
pdcch_frontend_1g2,setup_slack_ns,0.022328
pdcch_frontend_1g2,synth_cells,83896
pdcch_frontend_1g2,timed_endpoints,96056
pdcch_frontend_1g2,wire_length_um,853451
pdcch_frontend_compact,bench_delivery_cycles,4196
pdcch_frontend_compact,cell_area_um2,16188.6
pdcch_frontend_compact,core_area_um2,50911
pdcch_frontend_compact,die_area_um2,52919.6
pdcch_frontend_compact,excepted_endpoints,976
pdcch_frontend_compact,exceptions,9
pdcch_frontend_compact,hold_slack_ns,0.012136
pdcch_frontend_compact,max_delays_ns,1.489
pdcch_frontend_compact,period_ns,0.889
pdcch_frontend_compact,power_mw,50.9117
pdcch_frontend_compact,setup_slack_ns,0.023741
pdcch_frontend_compact,synth_cells,83233
pdcch_frontend_compact,timed_endpoints,96696
pdcch_frontend_compact,wire_length_um,873991
pdcch_frontend_eco1,bench_delivery_cycles,4196
pdcch_frontend_eco1,cell_area_um2,16041
pdcch_frontend_eco1,core_area_um2,62156.2
pdcch_frontend_eco1,die_area_um2,64373.3
pdcch_frontend_eco1,excepted_endpoints,976
pdcch_frontend_eco1,exceptions,9
pdcch_frontend_eco1,hold_slack_ns,0.010225
pdcch_frontend_eco1,max_delays_ns,1.489
pdcch_frontend_eco1,period_ns,0.889
pdcch_frontend_eco1,power_mw,50.049
pdcch_frontend_eco1,setup_slack_ns,0.024395
pdcch_frontend_eco1,synth_cells,83233
pdcch_frontend_eco1,timed_endpoints,96056
pdcch_frontend_eco1,wire_length_um,861797
