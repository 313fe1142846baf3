name,figure,value
sova_tile,bench_latency_cycles,96
sova_tile,bench_symbols_per_cycle,20
sova_tile,cell_area_um2,6344.72
sova_tile,core_area_um2,9322.34
sova_tile,die_area_um2,9744.69
sova_tile,excepted_endpoints,0
sova_tile,exceptions,1
sova_tile,hold_slack_ns,0.008756
sova_tile,period_ns,0.705
sova_tile,power_mw,23.3048
sova_tile,setup_slack_ns,0.027109
sova_tile,synth_cells,37346
sova_tile,timed_endpoints,29744
sova_tile,wire_length_um,183473
