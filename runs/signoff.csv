name,figure,value
nereid_sova,bench_latency_cycles,96
nereid_sova,bench_symbols_per_cycle,20
nereid_sova,cell_area_um2,8921.46
nereid_sova,core_area_um2,136444
nereid_sova,die_area_um2,136444
nereid_sova,excepted_endpoints,1128
nereid_sova,exceptions,24
nereid_sova,hold_slack_ns,0.011941
nereid_sova,max_delays_ns,10.705
nereid_sova,period_ns,0.705
nereid_sova,power_mw,324.915
nereid_sova,setup_slack_ns,0.019104
nereid_sova,synth_cells,33259
nereid_sova,timed_endpoints,63716
nereid_sova,wire_length_um,1.3573e+06
nereid_sova_eco1,bench_latency_cycles,96
nereid_sova_eco1,bench_symbols_per_cycle,20
nereid_sova_eco1,cell_area_um2,8923.91
nereid_sova_eco1,core_area_um2,136444
nereid_sova_eco1,die_area_um2,136444
nereid_sova_eco1,excepted_endpoints,1128
nereid_sova_eco1,exceptions,24
nereid_sova_eco1,hold_slack_ns,0.011941
nereid_sova_eco1,max_delays_ns,10.705
nereid_sova_eco1,period_ns,0.705
nereid_sova_eco1,power_mw,324.925
nereid_sova_eco1,setup_slack_ns,0.019104
nereid_sova_eco1,synth_cells,33351
nereid_sova_eco1,timed_endpoints,63716
nereid_sova_eco1,wire_length_um,1.3599e+06
nereid_sova_eco2,bench_latency_cycles,96
nereid_sova_eco2,bench_symbols_per_cycle,20
nereid_sova_eco2,cell_area_um2,8796.95
nereid_sova_eco2,core_area_um2,136444
nereid_sova_eco2,die_area_um2,136444
nereid_sova_eco2,excepted_endpoints,1128
nereid_sova_eco2,exceptions,24
nereid_sova_eco2,hold_slack_ns,0.006892
nereid_sova_eco2,max_delays_ns,10.705
nereid_sova_eco2,period_ns,0.705
nereid_sova_eco2,power_mw,325.383
nereid_sova_eco2,setup_slack_ns,0.018247
nereid_sova_eco2,synth_cells,33351
nereid_sova_eco2,timed_endpoints,63716
nereid_sova_eco2,wire_length_um,1.35903e+06
sova_tile,bench_latency_cycles,96
sova_tile,bench_symbols_per_cycle,20
sova_tile,cell_area_um2,6344.72
sova_tile,core_area_um2,9322.34
sova_tile,die_area_um2,9744.69
sova_tile,excepted_endpoints,0
sova_tile,exceptions,1
sova_tile,hold_slack_ns,0.008756
sova_tile,period_ns,0.705
sova_tile,power_mw,23.4293
sova_tile,setup_slack_ns,0.027109
sova_tile,synth_cells,37346
sova_tile,timed_endpoints,29744
sova_tile,wire_length_um,183473
