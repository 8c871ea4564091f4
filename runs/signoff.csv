name,figure,value
lumi_quad,bench_buffer_clear_cycles,2618
lumi_quad,bench_crossings,13871
lumi_quad,bench_crossings_per_1000_cycles,400
lumi_quad,bench_cycles,45387
lumi_quad,bench_forward_pairs,101851
lumi_quad,bench_histogram_read_edges,15
lumi_quad,bench_init_clear_cycles,1032
lumi_quad,bench_refused_read_edges,3
lumi_quad,bench_summary_latency_cycles,7
lumi_quad,cell_area_um2,325761
lumi_quad,core_area_um2,1.06029e+06
lumi_quad,die_area_um2,1.07604e+06
lumi_quad,excepted_endpoints,0
lumi_quad,exceptions,4
lumi_quad,hold_slack_ns,0.062392
lumi_quad,period_ns,9.98
lumi_quad,power_mw,17.6333
lumi_quad,setup_slack_ns,1.0239
lumi_quad,synth_cells,14999
lumi_quad,timed_endpoints,17400
lumi_quad,wire_length_um,1.06738e+06
lumi_top,bench_crossings_per_1000_cycles,400
lumi_top,bench_cycles,149082
lumi_top,bench_lost_samples,0
lumi_top,bench_workload_end_ns,639254
lumi_top,bench_workload_start_ns,469534
lumi_top,cell_area_um2,459842
lumi_top,core_area_um2,8.38485e+06
lumi_top,die_area_um2,1.30755e+07
lumi_top,excepted_endpoints,9101
lumi_top,exceptions,23
lumi_top,hold_slack_ns,0.087053
lumi_top,max_delays_ns,209.9
lumi_top,period_ns,9.98
lumi_top,power_mw,92.4044
lumi_top,setup_slack_ns,1.52346
lumi_top,synth_cells,13465
lumi_top,timed_endpoints,26346
lumi_top,wire_length_um,2.26456e+06
lumi_top-eco1,bench_crossings_per_1000_cycles,400
lumi_top-eco1,bench_cycles,149082
lumi_top-eco1,bench_lost_samples,0
lumi_top-eco1,bench_revision,257
lumi_top-eco1,bench_workload_end_ns,639254
lumi_top-eco1,bench_workload_start_ns,469534
lumi_top-eco1,cell_area_um2,459842
lumi_top-eco1,core_area_um2,8.38485e+06
lumi_top-eco1,die_area_um2,1.30755e+07
lumi_top-eco1,excepted_endpoints,9105
lumi_top-eco1,exceptions,23
lumi_top-eco1,hold_slack_ns,0.087053
lumi_top-eco1,max_delays_ns,209.9
lumi_top-eco1,period_ns,9.98
lumi_top-eco1,power_mw,92.4063
lumi_top-eco1,setup_slack_ns,1.52346
lumi_top-eco1,synth_cells,13477
lumi_top-eco1,timed_endpoints,26354
lumi_top-eco1,wire_length_um,2.26739e+06
