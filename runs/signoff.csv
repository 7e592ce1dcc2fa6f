name,figure,value
exu_lane,bench_chain_throughput_pct,97.5
exu_lane,bench_cycles,13778
exu_lane,bench_load_rate_pct,48.5
exu_lane,bench_unit_throughput_pct,98.7
exu_lane,bench_wake_overhead_cycles,5
exu_lane,cell_area_um2,5818.11
exu_lane,core_area_um2,11685.9
exu_lane,die_area_um2,12159.3
exu_lane,excepted_endpoints,0
exu_lane,exceptions,2
exu_lane,hold_slack_ns,0.010744
exu_lane,period_ns,0.938
exu_lane,power_mw,175.897
exu_lane,setup_slack_ns,0.011992
exu_lane,synth_cells,35276
exu_lane,timed_endpoints,21442
exu_lane,wire_length_um,426710
