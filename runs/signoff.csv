name,figure,value
pms,bench_full_end_ns,11776
pms,bench_full_start_ns,9788
pms,bench_idle_end_ns,14976
pms,bench_idle_start_ns,11976
pms,bench_sample_rate_gsps,4
pms,cell_area_um2,10835.9
pms,core_area_um2,32622.2
pms,die_area_um2,33685.6
pms,eco_cells_changed,332
pms,excepted_endpoints,399
pms,exceptions,11
pms,hold_slack_ns,0.003224
pms,max_delays_ns,11
pms,period_ns,1
pms,power_mw,44.2448
pms,setup_slack_ns,0.074973
pms,synth_cells,81068
pms,timed_endpoints,34902
pms,wire_length_um,455375
