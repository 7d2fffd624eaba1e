name,figure,value
siit_pipe,bench_bist_cycles,2670
siit_pipe,bench_latency_cycles,20
siit_pipe,bench_latency_spread_cycles,0
siit_pipe,bench_throughput_pct,100
siit_pipe,cell_area_um2,13853
siit_pipe,core_area_um2,47439.8
siit_pipe,die_area_um2,49380.7
siit_pipe,excepted_endpoints,7490
siit_pipe,exceptions,29
siit_pipe,hold_slack_ns,0.006903
siit_pipe,max_delays_ns,35
siit_pipe,period_ns,1
siit_pipe,power_mw,95.6236
siit_pipe,setup_slack_ns,0.020149
siit_pipe,synth_cells,73542
siit_pipe,timed_endpoints,181654
siit_pipe,wire_length_um,1.17481e+06
