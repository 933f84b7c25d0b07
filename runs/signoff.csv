name,figure,value
tpe,bench_events_per_kcycle,1000
tpe,bench_mbist_cycles,11529
tpe,bench_response_latency_cycles,7
tpe,cell_area_um2,9199.43
tpe,core_area_um2,59962.3
tpe,die_area_um2,62157.5
tpe,excepted_endpoints,2880
tpe,exceptions,13
tpe,hold_slack_ns,0.007093
tpe,max_delays_ns,1
tpe,period_ns,1.111
tpe,power_mw,156.941
tpe,setup_slack_ns,0.012108
tpe,synth_cells,49870
tpe,timed_endpoints,72387
tpe,wire_length_um,879617
