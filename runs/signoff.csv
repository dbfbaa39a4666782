name,figure,value
dse,bench_ack_cycles_per_frame,48.2
dse,bench_fill_park_permille,689
dse,bench_fill_refuse_permille,729
dse,bench_lookup_latency_cycles,6
dse,bench_lookup_permille,969
dse,cell_area_um2,9284.15
dse,core_area_um2,32886.9
dse,die_area_um2,34518
dse,excepted_endpoints,3752
dse,exceptions,10
dse,hold_slack_ns,0.005398
dse,max_delays_ns,1
dse,period_ns,1
dse,power_mw,94.114
dse,setup_slack_ns,0.003373
dse,synth_cells,54180
dse,timed_endpoints,42396
dse,wire_length_um,733705
dse_eco,bench_ack_cycles_per_frame,48.2
dse_eco,bench_fill_park_permille,689
dse_eco,bench_fill_refuse_permille,729
dse_eco,bench_lookup_latency_cycles,6
dse_eco,bench_lookup_permille,969
dse_eco,cell_area_um2,9238.65
dse_eco,core_area_um2,32886.9
dse_eco,die_area_um2,34518
dse_eco,eco_changed_percent,2.04133
dse_eco,excepted_endpoints,3752
dse_eco,exceptions,10
dse_eco,hold_slack_ns,0.005072
dse_eco,max_delays_ns,1
dse_eco,period_ns,1
dse_eco,power_mw,94.6706
dse_eco,setup_slack_ns,0.00685
dse_eco,synth_cells,53850
dse_eco,timed_endpoints,42388
dse_eco,wire_length_um,722265
