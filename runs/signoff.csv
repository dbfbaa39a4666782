name,figure,value
dse,bench_lookup_latency_cycles,6
dse,bench_lookup_permille,969
dse,cell_area_um2,8908.98
dse,core_area_um2,32517.4
dse,die_area_um2,34137.3
dse,excepted_endpoints,3742
dse,exceptions,10
dse,hold_slack_ns,0.004106
dse,max_delays_ns,1
dse,period_ns,1
dse,power_mw,93.7394
dse,setup_slack_ns,-0.058761
dse,synth_cells,53225
dse,timed_endpoints,42254
dse,wire_length_um,705852
