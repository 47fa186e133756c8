name,figure,value
tpd,bench_block_interval_cycles,512
tpd,bench_block_latency_cycles,1600
tpd,bench_cycles,10105
tpd,bench_latency_spread_cycles,0
tpd,cell_area_um2,10329.4
tpd,core_area_um2,41443.5
tpd,die_area_um2,43357.9
tpd,excepted_endpoints,542
tpd,exceptions,15
tpd,hold_slack_ns,-0.056053
tpd,max_delays_ns,1
tpd,period_ns,1
tpd,power_mw,88.8989
tpd,setup_slack_ns,-0.046399
tpd,synth_cells,70116
tpd,timed_endpoints,46962
tpd,wire_length_um,670420
