name,figure,value
kgeo,bench_cycles_per_event,20
kgeo,bench_latency_cycles,100
kgeo,bench_position_error_m,92.5
kgeo,cell_area_um2,576301
kgeo,core_area_um2,3.06281e+06
kgeo,die_area_um2,3.14215e+06
kgeo,excepted_endpoints,338
kgeo,exceptions,11
kgeo,hold_slack_ns,0.123748
kgeo,max_delays_ns,12.5
kgeo,period_ns,12.5
kgeo,power_mw,81.6159
kgeo,setup_slack_ns,0.75908
kgeo,synth_cells,43285
kgeo,timed_endpoints,34916
kgeo,wire_length_um,2.57918e+06
