name,figure,value
agartala_tmr,bench_cycles_per_block,233.4
agartala_tmr,bench_latency_cycles,250
agartala_tmr,cell_area_um2,10497.2
agartala_tmr,core_area_um2,50141.1
agartala_tmr,die_area_um2,53016
agartala_tmr,excepted_endpoints,104
agartala_tmr,exceptions,16
agartala_tmr,hold_slack_ns,0.004456
agartala_tmr,max_delays_ns,0.842
agartala_tmr,period_ns,0.842
agartala_tmr,power_mw,108.385
agartala_tmr,setup_slack_ns,0.017026
agartala_tmr,synth_cells,71260
agartala_tmr,timed_endpoints,62815
agartala_tmr,wire_length_um,810100
agartala_tmr_eco1,bench_cycles_per_block,233.4
agartala_tmr_eco1,bench_latency_cycles,250
agartala_tmr_eco1,cell_area_um2,10512.3
agartala_tmr_eco1,core_area_um2,50141.1
agartala_tmr_eco1,die_area_um2,53016
agartala_tmr_eco1,excepted_endpoints,104
agartala_tmr_eco1,exceptions,16
agartala_tmr_eco1,hold_slack_ns,0.004456
agartala_tmr_eco1,max_delays_ns,0.842
agartala_tmr_eco1,period_ns,0.842
agartala_tmr_eco1,power_mw,108.413
agartala_tmr_eco1,setup_slack_ns,0.002498
agartala_tmr_eco1,synth_cells,71695
agartala_tmr_eco1,timed_endpoints,62959
agartala_tmr_eco1,wire_length_um,811208
