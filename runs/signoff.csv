name,figure,value
symi_de,bench_cycles_per_descriptor,2
symi_de,bench_doorbell_latency_cycles,9
symi_de,cell_area_um2,16578.1
symi_de,core_area_um2,35639.4
symi_de,die_area_um2,37695.5
symi_de,excepted_endpoints,23060
symi_de,exceptions,12
symi_de,hold_slack_ns,8e-05
symi_de,max_delays_ns,13.149
symi_de,period_ns,1.149
symi_de,power_mw,102.017
symi_de,setup_slack_ns,0.010254
symi_de,synth_cells,89277
symi_de,timed_endpoints,89434
symi_de,wire_length_um,1.13079e+06
