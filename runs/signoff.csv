name,figure,value
saffron_dir,bench_cycles,3382
saffron_dir,bench_invalidations_per_cycle,0.206
saffron_dir,bench_latency_bank0_cycles,8
saffron_dir,bench_latency_bank1_cycles,8
saffron_dir,bench_latency_bank2_cycles,8
saffron_dir,bench_latency_bank3_cycles,8
saffron_dir,bench_latency_bank4_cycles,8
saffron_dir,bench_latency_bank5_cycles,8
saffron_dir,bench_latency_bank6_cycles,8
saffron_dir,bench_latency_bank7_cycles,8
saffron_dir,bench_peak_lookups_per_cycle,4
saffron_dir,cell_area_um2,15008.8
saffron_dir,core_area_um2,63162
saffron_dir,die_area_um2,64950.7
saffron_dir,excepted_endpoints,172
saffron_dir,exceptions,10
saffron_dir,hold_slack_ns,0.004307
saffron_dir,max_delays_ns,1.25
saffron_dir,period_ns,1.25
saffron_dir,setup_slack_ns,0.006494
saffron_dir,synth_cells,85720
saffron_dir,timed_endpoints,88358
saffron_dir,wire_length_um,936938
