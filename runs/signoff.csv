name,figure,value
sova_tile,bench_latency_cycles,96
sova_tile,bench_symbols_per_cycle,20
sova_tile,cell_area_um2,6339.11
sova_tile,core_area_um2,9925.33
sova_tile,die_area_um2,10361
sova_tile,excepted_endpoints,0
sova_tile,exceptions,1
sova_tile,hold_slack_ns,0.008185
sova_tile,period_ns,0.705
sova_tile,power_mw,23.4719
sova_tile,setup_slack_ns,0.027711
sova_tile,synth_cells,37346
sova_tile,timed_endpoints,29744
sova_tile,wire_length_um,192958
