name,figure,value
dsu_partition,bench_samples_per_cycle,32
dsu_partition,cell_area_um2,7363.34
dsu_partition,core_area_um2,21515.9
dsu_partition,die_area_um2,22175.7
dsu_partition,excepted_endpoints,0
dsu_partition,exceptions,4
dsu_partition,hold_slack_ns,0.006777
dsu_partition,period_ns,0.909
dsu_partition,power_mw,40.8876
dsu_partition,setup_slack_ns,0.004228
dsu_partition,synth_cells,40670
dsu_partition,timed_endpoints,73616
dsu_partition,wire_length_um,372383
dsu_top,bench_latency_cycles,13
dsu_top,bench_partition_blocks_per_cycle,0.5
dsu_top,bench_samples_per_cycle,32
dsu_top,cell_area_um2,8818.95
dsu_top,core_area_um2,256125
dsu_top,die_area_um2,260666
dsu_top,excepted_endpoints,7110
dsu_top,exceptions,21
dsu_top,hold_slack_ns,-0.183206
dsu_top,max_delays_ns,28.409
dsu_top,period_ns,0.909
dsu_top,power_mw,315.979
dsu_top,setup_slack_ns,-0.385277
dsu_top,synth_cells,30874
dsu_top,timed_endpoints,119932
dsu_top,wire_length_um,2.52238e+06
