name,figure,value
waitara_rme,bench_cpl_ops_pct,100
waitara_rme,bench_ct0_busy_pct,51
waitara_rme,bench_ct1_busy_pct,49
waitara_rme,bench_match_ops_pct,100
waitara_rme,bench_pg_narrow_busy_pct,50
waitara_rme,bench_pg_wide_busy_pct,50
waitara_rme,bench_pr0_busy_pct,50
waitara_rme,bench_pr1_busy_pct,50
waitara_rme,bench_pr2_busy_pct,50
waitara_rme,bench_pr3_busy_pct,50
waitara_rme,bench_rts_get_latency_cycles,8
waitara_rme,bench_ud0_narrow_busy_pct,56
waitara_rme,bench_ud0_wide_busy_pct,56
waitara_rme,bench_ud1_narrow_busy_pct,44
waitara_rme,bench_ud1_wide_busy_pct,44
waitara_rme,bench_uk0_busy_pct,78
waitara_rme,bench_uk1_busy_pct,72
waitara_rme,cell_area_um2,19246.5
waitara_rme,core_area_um2,56562
waitara_rme,die_area_um2,58759.9
waitara_rme,excepted_endpoints,32
waitara_rme,exceptions,13
waitara_rme,hold_slack_ns,0.007631
waitara_rme,max_delays_ns,3.75
waitara_rme,period_ns,1.25
waitara_rme,power_mw,131.259
waitara_rme,setup_slack_ns,0.003148
waitara_rme,synth_cells,106377
waitara_rme,timed_endpoints,164914
waitara_rme,wire_length_um,1.78165e+06
