name,figure,value
lumi_quad,bench_buffer_clear_cycles,2584
lumi_quad,bench_crossings,7176
lumi_quad,bench_crossings_per_1000_cycles,400
lumi_quad,bench_cycles,19479
lumi_quad,bench_forward_pairs,101861
lumi_quad,bench_histogram_read_edges,6
lumi_quad,bench_init_clear_cycles,1032
lumi_quad,bench_refused_read_edges,3
lumi_quad,bench_summary_latency_cycles,7
lumi_quad,bench_table_read_edges,4
lumi_quad,bench_workload_end_ns,159575
lumi_quad,bench_workload_hits_per_1000_crossings,235
lumi_quad,bench_workload_same_bin_per_1000,879
lumi_quad,bench_workload_start_ns,70555
lumi_quad,cell_area_um2,326082
lumi_quad,core_area_um2,1.06029e+06
lumi_quad,die_area_um2,1.07604e+06
lumi_quad,excepted_endpoints,0
lumi_quad,exceptions,4
lumi_quad,hold_slack_ns,0.058609
lumi_quad,period_ns,9.98
lumi_quad,power_mw,22.36
lumi_quad,setup_slack_ns,1.00796
lumi_quad,synth_cells,15027
lumi_quad,timed_endpoints,17398
lumi_quad,wire_length_um,1.06057e+06
lumi_top,bench_crossings_per_1000_cycles,400
lumi_top,bench_cycles,149082
lumi_top,bench_lost_samples,0
lumi_top,bench_revision,512
lumi_top,bench_workload_end_ns,639254
lumi_top,bench_workload_start_ns,469534
lumi_top,cell_area_um2,457617
lumi_top,core_area_um2,8.38485e+06
lumi_top,die_area_um2,1.30755e+07
lumi_top,excepted_endpoints,9103
lumi_top,exceptions,23
lumi_top,hold_slack_ns,0.074362
lumi_top,max_delays_ns,209.9
lumi_top,period_ns,9.98
lumi_top,power_mw,124.024
lumi_top,setup_slack_ns,1.08071
lumi_top,synth_cells,13503
lumi_top,timed_endpoints,26352
lumi_top,wire_length_um,2.35674e+06
