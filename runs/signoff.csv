name,figure,value
box_tile,bench_cycles,16324
box_tile,bench_latency_cycles,4
box_tile,bench_stream_end_ns,9670
box_tile,bench_stream_start_ns,1937
box_tile,bench_tests_per_kcycle,1000
box_tile,cell_area_um2,3865.83
box_tile,core_area_um2,6198.72
box_tile,die_area_um2,6543.5
box_tile,excepted_endpoints,3372
box_tile,exceptions,3
box_tile,hold_slack_ns,0.006518
box_tile,multicycles,3
box_tile,period_ns,0.943
box_tile,power_mw,17.185
box_tile,setup_slack_ns,0.006628
box_tile,synth_cells,30698
box_tile,timed_endpoints,9120
box_tile,wire_length_um,143511
bullhead_rtu,bench_arbitration_wait_first_cycles,1
bullhead_rtu,bench_arbitration_wait_second_cycles,2
bullhead_rtu,bench_cycles,4441
bullhead_rtu,bench_latency_cycles,22
bullhead_rtu,bench_load_burst_tests_per_kcycle,501
bullhead_rtu,bench_sustained_tests_per_kcycle,903
bullhead_rtu,bench_tests_per_kcycle,1000
bullhead_rtu,bench_traversal_tests_per_kcycle,666
bullhead_rtu,cell_area_um2,10175.4
bullhead_rtu,core_area_um2,110667
bullhead_rtu,die_area_um2,113893
bullhead_rtu,excepted_endpoints,22430
bullhead_rtu,exceptions,17
bullhead_rtu,hold_slack_ns,-0.009618
bullhead_rtu,max_delays_ns,11.829
bullhead_rtu,multicycles,3
bullhead_rtu,period_ns,0.943
bullhead_rtu,power_mw,223.425
bullhead_rtu,setup_slack_ns,-0.026951
bullhead_rtu,synth_cells,59921
bullhead_rtu,timed_endpoints,60903
bullhead_rtu,wire_length_um,817289
