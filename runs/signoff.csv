name,figure,value
cerredo_cfr,bench_block_latency_ns,2075.6
cerredo_cfr,bench_composite_msps,4004
cerredo_cfr,cell_area_um2,18406.4
cerredo_cfr,core_area_um2,67570.9
cerredo_cfr,die_area_um2,69940.6
cerredo_cfr,excepted_endpoints,1556
cerredo_cfr,exceptions,14
cerredo_cfr,hold_slack_ns,0.003406
cerredo_cfr,max_delays_ns,6.332
cerredo_cfr,period_ns,0.666
cerredo_cfr,power_mw,440.064
cerredo_cfr,setup_slack_ns,0.011623
cerredo_cfr,synth_cells,90611
cerredo_cfr,timed_endpoints,104589
cerredo_cfr,wire_length_um,969102
