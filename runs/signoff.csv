name,figure,value
ffe_tile,bench_cycles,5292
ffe_tile,bench_latency_cycles,9
ffe_tile,bench_symbols_per_cycle,96
ffe_tile,cell_area_um2,1864.93
ffe_tile,core_area_um2,3184.34
ffe_tile,die_area_um2,3307.4
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,3
ffe_tile,hold_slack_ns,0.004882
ffe_tile,period_ns,0.888
ffe_tile,power_mw,5.63894
ffe_tile,setup_slack_ns,0.040764
ffe_tile,synth_cells,9380
ffe_tile,timed_endpoints,6372
ffe_tile,wire_length_um,95968.2
