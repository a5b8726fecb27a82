name,figure,value
box_tile,bench_arbitration_wait_first_cycles,1
box_tile,bench_arbitration_wait_second_cycles,2
box_tile,bench_cycles,4441
box_tile,bench_latency_cycles,22
box_tile,bench_load_burst_tests_per_kcycle,501
box_tile,bench_sustained_tests_per_kcycle,905
box_tile,bench_tests_per_kcycle,1000
box_tile,cell_area_um2,3865.83
box_tile,core_area_um2,6198.72
box_tile,die_area_um2,6543.5
box_tile,excepted_endpoints,3372
box_tile,exceptions,3
box_tile,hold_slack_ns,0.006518
box_tile,multicycles,3
box_tile,period_ns,0.943
box_tile,power_mw,13.821
box_tile,setup_slack_ns,0.006628
box_tile,synth_cells,30698
box_tile,timed_endpoints,9120
box_tile,wire_length_um,143511
