name,figure,value
sse_slice,bench_grant_pct,99.68
sse_slice,bench_max_lag_samples,5
sse_slice,cell_area_um2,9321.74
sse_slice,core_area_um2,28523.7
sse_slice,die_area_um2,29261
sse_slice,excepted_endpoints,0
sse_slice,exceptions,4
sse_slice,hold_slack_ns,0.004847
sse_slice,period_ns,1.01725
sse_slice,power_mw,68.1109
sse_slice,setup_slack_ns,0.010038
sse_slice,synth_cells,60228
sse_slice,timed_endpoints,39778
sse_slice,wire_length_um,384351
sse_slice_revb,bench_grant_pct,99.68
sse_slice_revb,bench_max_lag_samples,5
sse_slice_revb,cell_area_um2,9335.87
sse_slice_revb,core_area_um2,28523.7
sse_slice_revb,die_area_um2,29261
sse_slice_revb,eco_changed_pct,0.177834
sse_slice_revb,excepted_endpoints,0
sse_slice_revb,exceptions,4
sse_slice_revb,hold_slack_ns,0.004866
sse_slice_revb,period_ns,1.01725
sse_slice_revb,power_mw,68.1268
sse_slice_revb,setup_slack_ns,0.003965
sse_slice_revb,synth_cells,60337
sse_slice_revb,timed_endpoints,39802
sse_slice_revb,wire_length_um,385652
sse_top,bench_grant_pct,99.68
sse_top,bench_max_lag_samples,5
sse_top,cell_area_um2,5745.25
sse_top,core_area_um2,272877
sse_top,die_area_um2,282394
sse_top,excepted_endpoints,2858
sse_top,exceptions,23
sse_top,hold_slack_ns,0.005009
sse_top,max_delays_ns,1
sse_top,period_ns,1.01725
sse_top,power_mw,550.31
sse_top,setup_slack_ns,0.002614
sse_top,synth_cells,26351
sse_top,timed_endpoints,28979
sse_top,wire_length_um,367892
sse_top_revb,bench_grant_pct,99.68
sse_top_revb,bench_max_lag_samples,5
sse_top_revb,cell_area_um2,5745.25
sse_top_revb,core_area_um2,272877
sse_top_revb,die_area_um2,282394
sse_top_revb,excepted_endpoints,2858
sse_top_revb,exceptions,23
sse_top_revb,hold_slack_ns,0.005009
sse_top_revb,max_delays_ns,1
sse_top_revb,period_ns,1.01725
sse_top_revb,power_mw,550.434
sse_top_revb,setup_slack_ns,0.002614
sse_top_revb,synth_cells,26351
sse_top_revb,timed_endpoints,28979
sse_top_revb,wire_length_um,367892
