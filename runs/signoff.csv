name,figure,value
exu_cluster,bench_chain_throughput_pct,97.5
exu_cluster,bench_cycles,12893
exu_cluster,bench_load_rate_pct,48.5
exu_cluster,bench_unit_throughput_pct,98.7
exu_cluster,bench_wake_overhead_cycles,5
exu_cluster,cell_area_um2,3539.75
exu_cluster,core_area_um2,27461.7
exu_cluster,die_area_um2,28226.9
exu_cluster,die_aspect_ratio,2
exu_cluster,excepted_endpoints,528
exu_cluster,exceptions,18
exu_cluster,hold_slack_ns,0.008686
exu_cluster,max_delays_ns,10.938
exu_cluster,period_ns,0.938
exu_cluster,power_mw,84.0792
exu_cluster,setup_slack_ns,0.060056
exu_cluster,synth_cells,14615
exu_cluster,timed_endpoints,23504
exu_cluster,wire_length_um,210084
exu_cluster_eco1,bench_chain_throughput_pct,97.5
exu_cluster_eco1,bench_cycles,12893
exu_cluster_eco1,bench_load_rate_pct,48.5
exu_cluster_eco1,bench_unit_throughput_pct,98.7
exu_cluster_eco1,bench_wake_overhead_cycles,5
exu_cluster_eco1,cell_area_um2,3618.46
exu_cluster_eco1,core_area_um2,27461.7
exu_cluster_eco1,die_area_um2,28226.9
exu_cluster_eco1,die_aspect_ratio,2
exu_cluster_eco1,excepted_endpoints,528
exu_cluster_eco1,exceptions,18
exu_cluster_eco1,hold_slack_ns,0.018788
exu_cluster_eco1,max_delays_ns,10.938
exu_cluster_eco1,period_ns,0.938
exu_cluster_eco1,power_mw,84.6378
exu_cluster_eco1,setup_slack_ns,0.089667
exu_cluster_eco1,synth_cells,14641
exu_cluster_eco1,timed_endpoints,23708
exu_cluster_eco1,wire_length_um,246640
exu_cluster_lkg,bench_chain_throughput_pct,97.5
exu_cluster_lkg,bench_cycles,12893
exu_cluster_lkg,bench_load_rate_pct,48.5
exu_cluster_lkg,bench_unit_throughput_pct,98.7
exu_cluster_lkg,bench_wake_overhead_cycles,5
exu_cluster_lkg,cell_area_um2,3539.75
exu_cluster_lkg,core_area_um2,27461.7
exu_cluster_lkg,die_area_um2,28226.9
exu_cluster_lkg,die_aspect_ratio,2
exu_cluster_lkg,excepted_endpoints,528
exu_cluster_lkg,exceptions,18
exu_cluster_lkg,hold_slack_ns,0.008567
exu_cluster_lkg,max_delays_ns,10.938
exu_cluster_lkg,period_ns,0.938
exu_cluster_lkg,power_mw,84.0763
exu_cluster_lkg,setup_slack_ns,0.017763
exu_cluster_lkg,synth_cells,14615
exu_cluster_lkg,timed_endpoints,23504
exu_cluster_lkg,wire_length_um,210084
exu_cluster_x4,bench_chain_throughput_pct,95.2
exu_cluster_x4,bench_cycles,8192
exu_cluster_x4,bench_load_rate_pct,94.1
exu_cluster_x4,bench_unit_throughput_pct,97.5
exu_cluster_x4,bench_wake_overhead_cycles,5
exu_cluster_x4,cell_area_um2,4984.97
exu_cluster_x4,core_area_um2,38669.2
exu_cluster_x4,die_area_um2,39576.1
exu_cluster_x4,die_aspect_ratio,2
exu_cluster_x4,excepted_endpoints,528
exu_cluster_x4,exceptions,18
exu_cluster_x4,hold_slack_ns,0.010191
exu_cluster_x4,max_delays_ns,10.938
exu_cluster_x4,period_ns,0.938
exu_cluster_x4,power_mw,98.5206
exu_cluster_x4,setup_slack_ns,0.087663
exu_cluster_x4,synth_cells,23306
exu_cluster_x4,timed_endpoints,33740
exu_cluster_x4,wire_length_um,247820
exu_lane,bench_chain_throughput_pct,97.5
exu_lane,bench_cycles,12893
exu_lane,bench_load_rate_pct,48.5
exu_lane,bench_unit_throughput_pct,98.7
exu_lane,bench_wake_overhead_cycles,5
exu_lane,cell_area_um2,5630.8
exu_lane,core_area_um2,10459.7
exu_lane,die_area_um2,10908.8
exu_lane,excepted_endpoints,0
exu_lane,exceptions,2
exu_lane,hold_slack_ns,0.011419
exu_lane,period_ns,0.938
exu_lane,power_mw,151.407
exu_lane,setup_slack_ns,0.01051
exu_lane,synth_cells,35276
exu_lane,timed_endpoints,21442
exu_lane,wire_length_um,306259
exu_lane_lkg,bench_chain_throughput_pct,97.5
exu_lane_lkg,bench_cycles,12893
exu_lane_lkg,bench_load_rate_pct,48.5
exu_lane_lkg,bench_unit_throughput_pct,98.7
exu_lane_lkg,bench_wake_overhead_cycles,5
exu_lane_lkg,cell_area_um2,5630.8
exu_lane_lkg,core_area_um2,10459.7
exu_lane_lkg,die_area_um2,10908.8
exu_lane_lkg,excepted_endpoints,0
exu_lane_lkg,exceptions,2
exu_lane_lkg,hold_slack_ns,0.011419
exu_lane_lkg,period_ns,0.938
exu_lane_lkg,power_mw,151.362
exu_lane_lkg,setup_slack_ns,0.010933
exu_lane_lkg,synth_cells,35276
exu_lane_lkg,timed_endpoints,21442
exu_lane_lkg,wire_length_um,306259
exu_lane_x4,bench_chain_throughput_pct,95.2
exu_lane_x4,bench_cycles,8192
exu_lane_x4,bench_load_rate_pct,94.1
exu_lane_x4,bench_unit_throughput_pct,97.5
exu_lane_x4,bench_wake_overhead_cycles,5
exu_lane_x4,cell_area_um2,4379.6
exu_lane_x4,core_area_um2,7097.54
exu_lane_x4,die_area_um2,7477.44
exu_lane_x4,excepted_endpoints,0
exu_lane_x4,exceptions,2
exu_lane_x4,hold_slack_ns,0.010518
exu_lane_x4,period_ns,0.938
exu_lane_x4,power_mw,78.0876
exu_lane_x4,setup_slack_ns,0.016791
exu_lane_x4,synth_cells,28375
exu_lane_x4,timed_endpoints,15596
exu_lane_x4,wire_length_um,183435
