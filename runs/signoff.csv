name,figure,value
belfry_ahf,bench_cycles,8169
belfry_ahf,bench_hits_per_kcycle,2000
belfry_ahf,bench_latency_cycles,16
belfry_ahf,cell_area_um2,18661.2
belfry_ahf,core_area_um2,44305.1
belfry_ahf,die_area_um2,46251.8
belfry_ahf,excepted_endpoints,370
belfry_ahf,exceptions,13
belfry_ahf,hold_slack_ns,0.006781
belfry_ahf,max_delays_ns,22.725
belfry_ahf,period_ns,0.69
belfry_ahf,power_mw,173.723
belfry_ahf,setup_slack_ns,0.026315
belfry_ahf,synth_cells,89802
belfry_ahf,timed_endpoints,117810
belfry_ahf,wire_length_um,995371
