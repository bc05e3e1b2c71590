name,figure,value
hallway_ftb,bench_enqueue_per_kcycle,1000
hallway_ftb,bench_fetch_per_kcycle,1000
hallway_ftb,bench_prefetch_per_kcycle,1000
hallway_ftb,bench_workload_end_ns,11833
hallway_ftb,bench_workload_start_ns,2743
hallway_ftb,cell_area_um2,11091.9
hallway_ftb,core_area_um2,36105.7
hallway_ftb,die_area_um2,38251.7
hallway_ftb,excepted_endpoints,382
hallway_ftb,exceptions,22
hallway_ftb,hold_slack_ns,0.009692
hallway_ftb,max_delays_ns,10.909
hallway_ftb,period_ns,0.909
hallway_ftb,power_mw,139.474
hallway_ftb,setup_slack_ns,0.023844
hallway_ftb,synth_cells,48003
hallway_ftb,timed_endpoints,73408
hallway_ftb,wire_length_um,568418
hallway_ftb-eco1,bench_enqueue_per_kcycle,1000
hallway_ftb-eco1,bench_fetch_per_kcycle,1000
hallway_ftb-eco1,bench_prefetch_per_kcycle,1000
hallway_ftb-eco1,bench_workload_end_ns,11833
hallway_ftb-eco1,bench_workload_start_ns,2743
hallway_ftb-eco1,cell_area_um2,11124
hallway_ftb-eco1,core_area_um2,36105.7
hallway_ftb-eco1,die_area_um2,38251.7
hallway_ftb-eco1,excepted_endpoints,382
hallway_ftb-eco1,exceptions,22
hallway_ftb-eco1,hold_slack_ns,0.009692
hallway_ftb-eco1,max_delays_ns,10.909
hallway_ftb-eco1,period_ns,0.909
hallway_ftb-eco1,power_mw,139.623
hallway_ftb-eco1,setup_slack_ns,0.019348
hallway_ftb-eco1,synth_cells,48123
hallway_ftb-eco1,timed_endpoints,73428
hallway_ftb-eco1,wire_length_um,575496
hallway_ftb_1200,bench_enqueue_per_kcycle,1000
hallway_ftb_1200,bench_fetch_per_kcycle,1000
hallway_ftb_1200,bench_prefetch_per_kcycle,1000
hallway_ftb_1200,bench_workload_end_ns,11603
hallway_ftb_1200,bench_workload_start_ns,2513
hallway_ftb_1200,cell_area_um2,11229
hallway_ftb_1200,core_area_um2,36105.7
hallway_ftb_1200,die_area_um2,38251.7
hallway_ftb_1200,excepted_endpoints,382
hallway_ftb_1200,exceptions,22
hallway_ftb_1200,hold_slack_ns,0.011409
hallway_ftb_1200,max_delays_ns,10.833
hallway_ftb_1200,period_ns,0.833
hallway_ftb_1200,power_mw,152.538
hallway_ftb_1200,setup_slack_ns,0.008152
hallway_ftb_1200,synth_cells,49837
hallway_ftb_1200,timed_endpoints,73486
hallway_ftb_1200,wire_length_um,564036
hallway_ftb_1200-eco2,bench_enqueue_per_kcycle,1000
hallway_ftb_1200-eco2,bench_fetch_per_kcycle,1000
hallway_ftb_1200-eco2,bench_prefetch_per_kcycle,1000
hallway_ftb_1200-eco2,bench_workload_end_ns,11603
hallway_ftb_1200-eco2,bench_workload_start_ns,2513
hallway_ftb_1200-eco2,cell_area_um2,11229.9
hallway_ftb_1200-eco2,core_area_um2,36105.7
hallway_ftb_1200-eco2,die_area_um2,38251.7
hallway_ftb_1200-eco2,excepted_endpoints,382
hallway_ftb_1200-eco2,exceptions,22
hallway_ftb_1200-eco2,hold_slack_ns,0.011409
hallway_ftb_1200-eco2,max_delays_ns,10.833
hallway_ftb_1200-eco2,period_ns,0.833
hallway_ftb_1200-eco2,power_mw,152.544
hallway_ftb_1200-eco2,setup_slack_ns,0.008152
hallway_ftb_1200-eco2,synth_cells,49580
hallway_ftb_1200-eco2,timed_endpoints,73486
hallway_ftb_1200-eco2,wire_length_um,564152
hallway_ftb_sq,bench_enqueue_per_kcycle,1000
hallway_ftb_sq,bench_fetch_per_kcycle,1000
hallway_ftb_sq,bench_prefetch_per_kcycle,1000
hallway_ftb_sq,bench_workload_end_ns,11603
hallway_ftb_sq,bench_workload_start_ns,2513
hallway_ftb_sq,cell_area_um2,11555.8
hallway_ftb_sq,core_area_um2,36109.9
hallway_ftb_sq,die_area_um2,37770.4
hallway_ftb_sq,die_aspect_ratio,0.999444
hallway_ftb_sq,excepted_endpoints,382
hallway_ftb_sq,exceptions,22
hallway_ftb_sq,hold_slack_ns,0.008942
hallway_ftb_sq,max_delays_ns,10.833
hallway_ftb_sq,period_ns,0.833
hallway_ftb_sq,power_mw,149.333
hallway_ftb_sq,setup_slack_ns,0.011456
hallway_ftb_sq,synth_cells,48691
hallway_ftb_sq,timed_endpoints,72470
hallway_ftb_sq,wire_length_um,554814
