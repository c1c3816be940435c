name,figure,value
bluetail_eq,bench_latency_cycles,8
bluetail_eq,bench_symbols_per_kcycle,1000
bluetail_eq,cell_area_um2,720136
bluetail_eq,core_area_um2,4.23524e+06
bluetail_eq,die_area_um2,4.36035e+06
bluetail_eq,excepted_endpoints,6564
bluetail_eq,exceptions,12
bluetail_eq,hold_slack_ns,0.079743
bluetail_eq,max_delays_ns,12.5
bluetail_eq,period_ns,12.5
bluetail_eq,power_mw,60.0166
bluetail_eq,setup_slack_ns,0.07865
bluetail_eq,synth_cells,63408
bluetail_eq,timed_endpoints,29042
bluetail_eq,wire_length_um,2.58074e+06
