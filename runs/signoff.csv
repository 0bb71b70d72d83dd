name,figure,value
edec,bench_cycles,176207
edec,bench_engine_waits,1668
edec,bench_read_latency_cycles,5
edec,bench_read_latency_spread_cycles,0
edec,bench_refused_reads,4475
edec,bench_refused_writes,31217
edec,bench_switch_cycles,23673
edec,bench_symbols_per_cycle,1.862
edec,cell_area_um2,24682.1
edec,core_area_um2,120383
edec,die_area_um2,123412
edec,excepted_endpoints,23131
edec,exceptions,12
edec,hold_slack_ns,-0.028272
edec,max_delays_ns,1.25
edec,period_ns,1.25
edec,setup_slack_ns,0.00829
edec,synth_cells,140848
edec,timed_endpoints,105996
edec,wire_length_um,3.04874e+06
