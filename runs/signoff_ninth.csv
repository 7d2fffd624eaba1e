name,figure,value
siit_pipe,bench_bist_cycles,2670
siit_pipe,bench_latency_cycles,20
siit_pipe,bench_latency_spread_cycles,0
siit_pipe,bench_throughput_pct,100
siit_pipe,cell_area_um2,13515.4
siit_pipe,core_area_um2,47439.8
siit_pipe,die_area_um2,49380.7
siit_pipe,excepted_endpoints,7434
siit_pipe,exceptions,27
siit_pipe,hold_slack_ns,0.00291
siit_pipe,max_delays_ns,35
siit_pipe,period_ns,1
siit_pipe,power_mw,94.2129
siit_pipe,setup_slack_ns,0.00776
siit_pipe,synth_cells,70791
siit_pipe,timed_endpoints,177350
siit_pipe,wire_length_um,1.1418e+06
