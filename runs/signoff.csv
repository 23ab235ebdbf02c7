name,figure,value
sado_gmp,bench_cycles,62694
sado_gmp,bench_read_phase_pp_bytes,28.8
sado_gmp,bench_throughput_pct,100
sado_gmp,cell_area_um2,1.87572e+06
sado_gmp,core_area_um2,4.37379e+06
sado_gmp,die_area_um2,4.47641e+06
sado_gmp,excepted_endpoints,51936
sado_gmp,exceptions,13
sado_gmp,hold_slack_ns,0.048973
sado_gmp,max_delays_ns,47.272
sado_gmp,period_ns,7.272
sado_gmp,power_mw,117.733
sado_gmp,setup_slack_ns,0.508047
sado_gmp,synth_cells,69766
sado_gmp,timed_endpoints,108724
sado_gmp,wire_length_um,7.81867e+06
sado_gmp_cnd,bench_cycles,63090
sado_gmp_cnd,bench_read_phase_pp_bytes,24.5
sado_gmp_cnd,bench_throughput_pct,100
sado_gmp_cnd,cell_area_um2,1.93241e+06
sado_gmp_cnd,core_area_um2,4.37379e+06
sado_gmp_cnd,die_area_um2,4.47641e+06
sado_gmp_cnd,excepted_endpoints,53910
sado_gmp_cnd,exceptions,13
sado_gmp_cnd,hold_slack_ns,0.022875
sado_gmp_cnd,max_delays_ns,47.272
sado_gmp_cnd,period_ns,7.272
sado_gmp_cnd,power_mw,122.654
sado_gmp_cnd,setup_slack_ns,0.467396
sado_gmp_cnd,synth_cells,72103
sado_gmp_cnd,timed_endpoints,112181
sado_gmp_cnd,wire_length_um,8.19736e+06
