name,figure,value
csum,bench_beats_per_100_cycles,100
csum,bench_latency_cycles,12
csum,bench_mbist_cycles,2960
csum,bench_packets_per_100_cycles,50
csum,cell_area_um2,17602.3
csum,core_area_um2,47057.2
csum,die_area_um2,48988.8
csum,excepted_endpoints,4468
csum,exceptions,19
csum,hold_slack_ns,0.009612
csum,max_delays_ns,1
csum,period_ns,1
csum,power_mw,121.114
csum,setup_slack_ns,0.011273
csum,synth_cells,111884
csum,timed_endpoints,158020
csum,wire_length_um,1.01776e+06
csum-rev1_1,bench_beats_per_100_cycles,100
csum-rev1_1,bench_latency_cycles,12
csum-rev1_1,bench_mbist_cycles,2960
csum-rev1_1,bench_packets_per_100_cycles,50
csum-rev1_1,cell_area_um2,17545.4
csum-rev1_1,core_area_um2,47057.2
csum-rev1_1,die_area_um2,48988.8
csum-rev1_1,excepted_endpoints,4360
csum-rev1_1,exceptions,19
csum-rev1_1,hold_slack_ns,0.000811
csum-rev1_1,max_delays_ns,1
csum-rev1_1,period_ns,1
csum-rev1_1,power_mw,120.521
csum-rev1_1,setup_slack_ns,0.023921
csum-rev1_1,synth_cells,111657
csum-rev1_1,timed_endpoints,158095
csum-rev1_1,wire_length_um,1.01244e+06
