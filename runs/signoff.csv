name,figure,value
pms,bench_full_end_ns,11776
pms,bench_full_start_ns,9788
pms,bench_idle_end_ns,14976
pms,bench_idle_start_ns,11976
pms,bench_sample_rate_gsps,4
pms,cell_area_um2,10837.1
pms,core_area_um2,32622.2
pms,die_area_um2,33685.6
pms,excepted_endpoints,393
pms,exceptions,9
pms,hold_slack_ns,0.00283
pms,max_delays_ns,1
pms,period_ns,1
pms,power_mw,43.5664
pms,setup_slack_ns,0.038541
pms,synth_cells,80964
pms,timed_endpoints,34902
pms,wire_length_um,387860
