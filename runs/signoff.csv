name,figure,value
tpd,bench_block_interval_cycles,512
tpd,bench_block_latency_cycles,1600
tpd,bench_cycles,10105
tpd,bench_latency_spread_cycles,0
tpd,cell_area_um2,10314.2
tpd,core_area_um2,41443.5
tpd,die_area_um2,43357.9
tpd,excepted_endpoints,540
tpd,exceptions,16
tpd,hold_slack_ns,0.002097
tpd,max_delays_ns,1
tpd,period_ns,1
tpd,power_mw,89.1842
tpd,setup_slack_ns,0.004076
tpd,synth_cells,68989
tpd,timed_endpoints,47099
tpd,wire_length_um,675467
tpd-eco1,bench_block_interval_cycles,512
tpd-eco1,bench_block_latency_cycles,1600
tpd-eco1,bench_cycles,10105
tpd-eco1,bench_latency_spread_cycles,0
tpd-eco1,cell_area_um2,10351.1
tpd-eco1,core_area_um2,41443.5
tpd-eco1,die_area_um2,43357.9
tpd-eco1,excepted_endpoints,1056
tpd-eco1,exceptions,16
tpd-eco1,hold_slack_ns,0.00221
tpd-eco1,max_delays_ns,1
tpd-eco1,period_ns,1
tpd-eco1,power_mw,89.2411
tpd-eco1,setup_slack_ns,0.004053
tpd-eco1,synth_cells,67602
tpd-eco1,timed_endpoints,47256
tpd-eco1,wire_length_um,678184
