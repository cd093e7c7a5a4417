name,figure,value
saffron_dir,bench_cycles,7230
saffron_dir,bench_dropped_updates_pct,11.07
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
saffron_dir,bench_sustained_lookups_per_cycle,3.104
saffron_dir,cell_area_um2,15042.7
saffron_dir,core_area_um2,63162
saffron_dir,die_area_um2,64950.7
saffron_dir,excepted_endpoints,174
saffron_dir,exceptions,10
saffron_dir,hold_slack_ns,0.00634
saffron_dir,max_delays_ns,1.25
saffron_dir,period_ns,1.25
saffron_dir,power_mw,98.429
saffron_dir,setup_slack_ns,0.003078
saffron_dir,synth_cells,85979
saffron_dir,timed_endpoints,88361
saffron_dir,wire_length_um,938330
