name,figure,value
belfry_ahf,bench_cycles,7362
belfry_ahf,bench_hits_per_kcycle,2000
belfry_ahf,bench_latency_cycles,16
belfry_ahf,bench_miss10_bound_per_kcycle,1311
belfry_ahf,bench_miss10_longest_wait_cycles,3660
belfry_ahf,bench_miss10_verdicts_per_kcycle,1148
belfry_ahf,bench_miss2_bound_per_kcycle,1818
belfry_ahf,bench_miss2_longest_wait_cycles,148
belfry_ahf,bench_miss2_verdicts_per_kcycle,1818
belfry_ahf,bench_miss30_bound_per_kcycle,437
belfry_ahf,bench_miss30_longest_wait_cycles,4185
belfry_ahf,bench_miss30_verdicts_per_kcycle,389
belfry_ahf,cell_area_um2,19543.9
belfry_ahf,core_area_um2,44102.2
belfry_ahf,die_area_um2,46050.1
belfry_ahf,die_aspect,2
belfry_ahf,excepted_endpoints,370
belfry_ahf,exceptions,13
belfry_ahf,hold_slack_ns,0.004496
belfry_ahf,max_delays_ns,22.5625
belfry_ahf,period_ns,0.625
belfry_ahf,power_mw,142.347
belfry_ahf,setup_slack_ns,0.005017
belfry_ahf,synth_cells,94768
belfry_ahf,timed_endpoints,119288
belfry_ahf,wire_length_um,1.00604e+06
belfry_ahf_eco,bench_cycles,8169
belfry_ahf_eco,bench_hits_per_kcycle,2000
belfry_ahf_eco,bench_latency_cycles,16
belfry_ahf_eco,bench_miss10_bound_per_kcycle,1333
belfry_ahf_eco,bench_miss10_verdicts_per_kcycle,390
belfry_ahf_eco,bench_miss2_bound_per_kcycle,1818
belfry_ahf_eco,bench_miss2_verdicts_per_kcycle,1818
belfry_ahf_eco,bench_miss30_bound_per_kcycle,533
belfry_ahf_eco,bench_miss30_verdicts_per_kcycle,147
belfry_ahf_eco,cell_area_um2,18760.8
belfry_ahf_eco,core_area_um2,44102.2
belfry_ahf_eco,die_area_um2,46050.1
belfry_ahf_eco,die_aspect,2
belfry_ahf_eco,excepted_endpoints,370
belfry_ahf_eco,exceptions,13
belfry_ahf_eco,hold_slack_ns,0.006623
belfry_ahf_eco,max_delays_ns,22.725
belfry_ahf_eco,period_ns,0.69
belfry_ahf_eco,power_mw,175.14
belfry_ahf_eco,setup_slack_ns,0.023037
belfry_ahf_eco,synth_cells,89802
belfry_ahf_eco,timed_endpoints,117810
belfry_ahf_eco,wire_length_um,1.01294e+06
belfry_ahf_metal,bench_cycles,7362
belfry_ahf_metal,bench_hits_per_kcycle,2000
belfry_ahf_metal,bench_latency_cycles,16
belfry_ahf_metal,bench_miss10_bound_per_kcycle,1311
belfry_ahf_metal,bench_miss10_longest_wait_cycles,3660
belfry_ahf_metal,bench_miss10_verdicts_per_kcycle,1148
belfry_ahf_metal,bench_miss2_bound_per_kcycle,1818
belfry_ahf_metal,bench_miss2_longest_wait_cycles,148
belfry_ahf_metal,bench_miss2_verdicts_per_kcycle,1818
belfry_ahf_metal,bench_miss30_bound_per_kcycle,437
belfry_ahf_metal,bench_miss30_longest_wait_cycles,4185
belfry_ahf_metal,bench_miss30_verdicts_per_kcycle,389
belfry_ahf_metal,cell_area_um2,19591.8
belfry_ahf_metal,core_area_um2,44102.2
belfry_ahf_metal,die_area_um2,46050.1
belfry_ahf_metal,die_aspect,2
belfry_ahf_metal,excepted_endpoints,370
belfry_ahf_metal,exceptions,13
belfry_ahf_metal,hold_slack_ns,0.009555
belfry_ahf_metal,max_delays_ns,22.5625
belfry_ahf_metal,period_ns,0.625
belfry_ahf_metal,power_mw,145.594
belfry_ahf_metal,setup_slack_ns,0.004478
belfry_ahf_metal,synth_cells,94340
belfry_ahf_metal,timed_endpoints,118032
belfry_ahf_metal,wire_length_um,1.06104e+06
