name,figure,value
pms,bench_full_end_ns,11776
pms,bench_full_start_ns,9788
pms,bench_idle_end_ns,14976
pms,bench_idle_start_ns,11976
pms,bench_sample_rate_gsps,4
pms,cell_area_um2,10873.3
pms,core_area_um2,32622.2
pms,die_area_um2,33685.6
pms,excepted_endpoints,399
pms,exceptions,11
pms,hold_slack_ns,0.003494
pms,max_delays_ns,11
pms,period_ns,1
pms,power_mw,44.236
pms,setup_slack_ns,0.057321
pms,synth_cells,80993
pms,timed_endpoints,34906
pms,wire_length_um,444757
