name,figure,value
symi_de,bench_cycles_per_descriptor,2
symi_de,bench_doorbell_latency_cycles,9
symi_de,cell_area_um2,17001.9
symi_de,core_area_um2,35283.5
symi_de,die_area_um2,37330.3
symi_de,excepted_endpoints,23042
symi_de,exceptions,12
symi_de,hold_slack_ns,-0.087835
symi_de,max_delays_ns,13.149
symi_de,period_ns,1.149
symi_de,power_mw,103.021
symi_de,setup_slack_ns,-0.220652
symi_de,synth_cells,87731
symi_de,timed_endpoints,89322
symi_de,wire_length_um,1.14519e+06
