name,figure,value
ffe_tile,bench_cycles,5292
ffe_tile,cell_area_um2,1864.93
ffe_tile,core_area_um2,3184.34
ffe_tile,die_area_um2,3307.4
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,3
ffe_tile,hold_slack_ns,0.0047
ffe_tile,period_ns,0.888
ffe_tile,power_mw,5.38293
ffe_tile,setup_slack_ns,0.026669
ffe_tile,synth_cells,9380
ffe_tile,timed_endpoints,6372
ffe_tile,wire_length_um,95968.2
ffe_top,bench_cycles,5292
ffe_top,bench_latency_cycles,9
ffe_top,bench_symbols_per_cycle,96
ffe_top,cell_area_um2,4766.44
ffe_top,core_area_um2,95423.2
ffe_top,die_area_um2,96132.4
ffe_top,excepted_endpoints,352
ffe_top,exceptions,14
ffe_top,hold_slack_ns,0.010753
ffe_top,max_delays_ns,10.888
ffe_top,period_ns,0.888
ffe_top,power_mw,87.2749
ffe_top,setup_slack_ns,0.003237
ffe_top,synth_cells,23174
ffe_top,timed_endpoints,42226
ffe_top,wire_length_um,1.24464e+06
