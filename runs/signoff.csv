name,figure,value
hull_eq,bench_apb_write_cycles_max,7
hull_eq,bench_burst_interval_cycles,1363
hull_eq,bench_cycles,84517
hull_eq,bench_first_access_cycles_max,3
hull_eq,bench_held_writes,16
hull_eq,bench_reset_to_ready_cycles,272
hull_eq,bench_stall_cycles,5000
hull_eq,bench_stall_live_bursts,4
hull_eq,cell_area_um2,653389
hull_eq,core_area_um2,4.71342e+06
hull_eq,die_area_um2,4.83756e+06
hull_eq,excepted_endpoints,1856
hull_eq,exceptions,11
hull_eq,hold_slack_ns,0.04301
hull_eq,max_delays_ns,10
hull_eq,period_ns,12.82
hull_eq,power_mw,92.7357
hull_eq,setup_slack_ns,0.811959
hull_eq,synth_cells,52530
hull_eq,timed_endpoints,35599
hull_eq,wire_length_um,3.05061e+06
