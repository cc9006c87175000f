name,figure,value
symi_de,bench_cycles_per_descriptor,2
symi_de,bench_doorbell_latency_cycles,9
symi_de,cell_area_um2,17137.2
symi_de,core_area_um2,35639.4
symi_de,die_area_um2,37695.5
symi_de,excepted_endpoints,23096
symi_de,exceptions,12
symi_de,hold_slack_ns,0.003358
symi_de,max_delays_ns,13.149
symi_de,period_ns,1.149
symi_de,power_mw,102.334
symi_de,setup_slack_ns,0.011706
symi_de,synth_cells,90601
symi_de,timed_endpoints,89774
symi_de,wire_length_um,1.14426e+06
symi_de_900,bench_cycles_per_descriptor,2
symi_de_900,bench_doorbell_latency_cycles,9
symi_de_900,cell_area_um2,17137.2
symi_de_900,core_area_um2,35639.4
symi_de_900,die_area_um2,37695.5
symi_de_900,excepted_endpoints,23096
symi_de_900,exceptions,12
symi_de_900,hold_slack_ns,0.003358
symi_de_900,max_delays_ns,13.111
symi_de_900,period_ns,1.111
symi_de_900,power_mw,104.795
symi_de_900,setup_slack_ns,0.010228
symi_de_900,synth_cells,90601
symi_de_900,timed_endpoints,89774
symi_de_900,wire_length_um,1.14426e+06
