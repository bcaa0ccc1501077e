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
kgeo_90,bench_cycles_per_event,20
kgeo_90,bench_latency_cycles,101
kgeo_90,bench_position_error_m,92.5
kgeo_90,cell_area_um2,606264
kgeo_90,core_area_um2,3.17228e+06
kgeo_90,die_area_um2,3.25302e+06
kgeo_90,excepted_endpoints,338
kgeo_90,exceptions,11
kgeo_90,hold_slack_ns,0.104198
kgeo_90,max_delays_ns,11.111
kgeo_90,period_ns,11.111
kgeo_90,power_mw,74.2159
kgeo_90,setup_slack_ns,0.455862
kgeo_90,synth_cells,47013
kgeo_90,timed_endpoints,35853
kgeo_90,wire_length_um,2.61363e+06
kgeo_90_compact,bench_cycles_per_event,20
kgeo_90_compact,bench_latency_cycles,101
kgeo_90_compact,bench_position_error_m,92.5
kgeo_90_compact,cell_area_um2,579706
kgeo_90_compact,core_area_um2,3.06281e+06
kgeo_90_compact,die_area_um2,3.14215e+06
kgeo_90_compact,excepted_endpoints,338
kgeo_90_compact,exceptions,11
kgeo_90_compact,hold_slack_ns,0.112622
kgeo_90_compact,max_delays_ns,11.111
kgeo_90_compact,period_ns,11.111
kgeo_90_compact,power_mw,73.3796
kgeo_90_compact,setup_slack_ns,0.433807
kgeo_90_compact,synth_cells,42864
kgeo_90_compact,timed_endpoints,34873
kgeo_90_compact,wire_length_um,2.57263e+06
kgeo_90_compact_regack,bench_cycles_per_event,20
kgeo_90_compact_regack,bench_latency_cycles,101
kgeo_90_compact_regack,bench_position_error_m,92.5
kgeo_90_compact_regack,cell_area_um2,579771
kgeo_90_compact_regack,core_area_um2,3.06281e+06
kgeo_90_compact_regack,die_area_um2,3.14215e+06
kgeo_90_compact_regack,excepted_endpoints,342
kgeo_90_compact_regack,exceptions,11
kgeo_90_compact_regack,hold_slack_ns,0.038995
kgeo_90_compact_regack,max_delays_ns,11.111
kgeo_90_compact_regack,period_ns,11.111
kgeo_90_compact_regack,power_mw,73.3829
kgeo_90_compact_regack,setup_slack_ns,0.433807
kgeo_90_compact_regack,synth_cells,42866
kgeo_90_compact_regack,timed_endpoints,34881
kgeo_90_compact_regack,wire_length_um,2.5731e+06
kgeo_90_regack,bench_cycles_per_event,20
kgeo_90_regack,bench_latency_cycles,101
kgeo_90_regack,bench_position_error_m,92.5
kgeo_90_regack,cell_area_um2,606330
kgeo_90_regack,core_area_um2,3.17228e+06
kgeo_90_regack,die_area_um2,3.25302e+06
kgeo_90_regack,excepted_endpoints,342
kgeo_90_regack,exceptions,11
kgeo_90_regack,hold_slack_ns,0.031084
kgeo_90_regack,max_delays_ns,11.111
kgeo_90_regack,period_ns,11.111
kgeo_90_regack,power_mw,74.2192
kgeo_90_regack,setup_slack_ns,0.455862
kgeo_90_regack,synth_cells,47015
kgeo_90_regack,timed_endpoints,35861
kgeo_90_regack,wire_length_um,2.61416e+06
kgeo_deselect,bench_cycles_per_event,20
kgeo_deselect,bench_latency_cycles,100
kgeo_deselect,bench_position_error_m,92.5
kgeo_deselect,cell_area_um2,599800
kgeo_deselect,core_area_um2,3.06281e+06
kgeo_deselect,die_area_um2,3.14215e+06
kgeo_deselect,excepted_endpoints,338
kgeo_deselect,exceptions,11
kgeo_deselect,hold_slack_ns,0.124305
kgeo_deselect,max_delays_ns,12.5
kgeo_deselect,period_ns,12.5
kgeo_deselect,power_mw,70.4054
kgeo_deselect,setup_slack_ns,0.377685
kgeo_deselect,synth_cells,43427
kgeo_deselect,timed_endpoints,34454
kgeo_deselect,wire_length_um,2.63987e+06
kgeo_eco,bench_cycles_per_event,20
kgeo_eco,bench_latency_cycles,100
kgeo_eco,bench_position_error_m,92.5
kgeo_eco,cell_area_um2,598792
kgeo_eco,core_area_um2,3.06281e+06
kgeo_eco,die_area_um2,3.14215e+06
kgeo_eco,excepted_endpoints,338
kgeo_eco,exceptions,11
kgeo_eco,hold_slack_ns,0.133439
kgeo_eco,max_delays_ns,12.5
kgeo_eco,period_ns,12.5
kgeo_eco,power_mw,82.7735
kgeo_eco,setup_slack_ns,0.379817
kgeo_eco,synth_cells,43395
kgeo_eco,timed_endpoints,34916
kgeo_eco,wire_length_um,2.62781e+06
kgeo_memclk,bench_cycles_per_event,20
kgeo_memclk,bench_latency_cycles,100
kgeo_memclk,bench_position_error_m,92.5
kgeo_memclk,cell_area_um2,599370
kgeo_memclk,core_area_um2,3.06281e+06
kgeo_memclk,die_area_um2,3.14215e+06
kgeo_memclk,excepted_endpoints,338
kgeo_memclk,exceptions,11
kgeo_memclk,hold_slack_ns,0.126552
kgeo_memclk,max_delays_ns,12.5
kgeo_memclk,period_ns,12.5
kgeo_memclk,power_mw,69.862
kgeo_memclk,setup_slack_ns,0.378138
kgeo_memclk,synth_cells,43419
kgeo_memclk,timed_endpoints,34422
kgeo_memclk,wire_length_um,2.63181e+06
kgeo_metal,bench_cycles_per_event,20
kgeo_metal,bench_latency_cycles,100
kgeo_metal,bench_position_error_m,92.5
kgeo_metal,cell_area_um2,599800
kgeo_metal,core_area_um2,3.06281e+06
kgeo_metal,die_area_um2,3.14215e+06
kgeo_metal,excepted_endpoints,338
kgeo_metal,exceptions,11
kgeo_metal,hold_slack_ns,0.122323
kgeo_metal,max_delays_ns,12.5
kgeo_metal,period_ns,12.5
kgeo_metal,power_mw,70.415
kgeo_metal,setup_slack_ns,0.377685
kgeo_metal,synth_cells,43427
kgeo_metal,timed_endpoints,34454
kgeo_metal,wire_length_um,2.64031e+06
kgeo_regack,bench_cycles_per_event,20
kgeo_regack,bench_latency_cycles,100
kgeo_regack,bench_position_error_m,92.5
kgeo_regack,cell_area_um2,599878
kgeo_regack,core_area_um2,3.06281e+06
kgeo_regack,die_area_um2,3.14215e+06
kgeo_regack,excepted_endpoints,342
kgeo_regack,exceptions,11
kgeo_regack,hold_slack_ns,0.038313
kgeo_regack,max_delays_ns,12.5
kgeo_regack,period_ns,12.5
kgeo_regack,power_mw,70.4162
kgeo_regack,setup_slack_ns,0.377685
kgeo_regack,synth_cells,43429
kgeo_regack,timed_endpoints,34462
kgeo_regack,wire_length_um,2.64108e+06
