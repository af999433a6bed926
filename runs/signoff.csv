name,figure,value
dfp,bench_line_cycles,1024
dfp,bench_shift_end_ns,42522.5
dfp,bench_shift_start_ns,2517.5
dfp,bench_workload_end_ns,1.52645e+06
dfp,bench_workload_start_ns,1.35251e+06
dfp,cell_area_um2,845991
dfp,core_area_um2,3.05459e+06
dfp,die_area_um2,6.59304e+06
dfp,excepted_endpoints,6356
dfp,exceptions,30
dfp,hold_slack_ns,0.030277
dfp,max_delays_ns,8
dfp,period_ns,8.695
dfp,power_mw,52.524
dfp,setup_slack_ns,0
dfp,synth_cells,40459
dfp,timed_endpoints,57499
dfp,wire_length_um,2.4363e+06
dfp_rev2,bench_line_cycles,1024
dfp_rev2,bench_shift_end_ns,44522.6
dfp_rev2,bench_shift_start_ns,4517.6
dfp_rev2,bench_workload_end_ns,1.52845e+06
dfp_rev2,bench_workload_start_ns,1.35451e+06
dfp_rev2,cell_area_um2,856108
dfp_rev2,core_area_um2,3.05459e+06
dfp_rev2,die_area_um2,6.59304e+06
dfp_rev2,excepted_endpoints,6433
dfp_rev2,exceptions,30
dfp_rev2,hold_slack_ns,0.06039
dfp_rev2,max_delays_ns,8
dfp_rev2,period_ns,8.695
dfp_rev2,power_mw,53.1827
dfp_rev2,setup_slack_ns,0
dfp_rev2,synth_cells,40954
dfp_rev2,timed_endpoints,58313
dfp_rev2,wire_length_um,2.60142e+06
