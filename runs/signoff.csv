name,figure,value
cerredo_cfr,bench_block_latency_ns,2075.6
cerredo_cfr,bench_composite_msps,4004
cerredo_cfr,cell_area_um2,19098.3
cerredo_cfr,core_area_um2,68149.1
cerredo_cfr,die_area_um2,70555
cerredo_cfr,excepted_endpoints,131078
cerredo_cfr,exceptions,16
cerredo_cfr,hold_slack_ns,0.00431
cerredo_cfr,max_delays_ns,16.332
cerredo_cfr,period_ns,0.666
cerredo_cfr,power_mw,442.449
cerredo_cfr,setup_slack_ns,0.009786
cerredo_cfr,synth_cells,92435
cerredo_cfr,timed_endpoints,131085
cerredo_cfr,wire_length_um,953132
cerredo_cfr_eco1,bench_block_latency_ns,2075.6
cerredo_cfr_eco1,bench_composite_msps,4004
cerredo_cfr_eco1,cell_area_um2,18491.1
cerredo_cfr_eco1,core_area_um2,67570.9
cerredo_cfr_eco1,die_area_um2,69940.6
cerredo_cfr_eco1,excepted_endpoints,1668
cerredo_cfr_eco1,exceptions,14
cerredo_cfr_eco1,hold_slack_ns,0.003118
cerredo_cfr_eco1,max_delays_ns,6.332
cerredo_cfr_eco1,period_ns,0.666
cerredo_cfr_eco1,power_mw,440.401
cerredo_cfr_eco1,setup_slack_ns,0.011355
cerredo_cfr_eco1,synth_cells,92564
cerredo_cfr_eco1,timed_endpoints,105055
cerredo_cfr_eco1,wire_length_um,986789
cerredo_cfr_eco2,bench_block_latency_ns,2075.6
cerredo_cfr_eco2,bench_composite_msps,4004
cerredo_cfr_eco2,cell_area_um2,18839.4
cerredo_cfr_eco2,core_area_um2,67982.1
cerredo_cfr_eco2,die_area_um2,70411.7
cerredo_cfr_eco2,excepted_endpoints,1668
cerredo_cfr_eco2,exceptions,14
cerredo_cfr_eco2,hold_slack_ns,0.002328
cerredo_cfr_eco2,max_delays_ns,6.332
cerredo_cfr_eco2,period_ns,0.666
cerredo_cfr_eco2,power_mw,440.452
cerredo_cfr_eco2,setup_slack_ns,0.009969
cerredo_cfr_eco2,synth_cells,91091
cerredo_cfr_eco2,timed_endpoints,105059
cerredo_cfr_eco2,wire_length_um,962480
