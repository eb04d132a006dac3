name,figure,value
dsu_partition,bench_samples_per_cycle,32
dsu_partition,cell_area_um2,6634.12
dsu_partition,core_area_um2,20339.4
dsu_partition,die_area_um2,21012
dsu_partition,excepted_endpoints,0
dsu_partition,exceptions,4
dsu_partition,hold_slack_ns,-0.00927
dsu_partition,period_ns,0.909
dsu_partition,power_mw,36.4583
dsu_partition,setup_slack_ns,0.002987
dsu_partition,synth_cells,38057
dsu_partition,timed_endpoints,60720
dsu_partition,wire_length_um,334314
