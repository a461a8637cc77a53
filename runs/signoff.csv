name,figure,value
yurt_dls,bench_enqueue_mpps,26.042
yurt_dls,bench_release_mpps,26.046
yurt_dls,cell_area_um2,1.00667e+06
yurt_dls,core_area_um2,6.12757e+06
yurt_dls,die_area_um2,6.23505e+06
yurt_dls,die_aspect_ratio,1.40047
yurt_dls,excepted_endpoints,19142
yurt_dls,exceptions,17
yurt_dls,hold_slack_ns,0.091946
yurt_dls,max_delays_ns,9.6
yurt_dls,period_ns,9.6
yurt_dls,power_mw,153.239
yurt_dls,setup_slack_ns,0.055184
yurt_dls,synth_cells,88701
yurt_dls,timed_endpoints,72693
yurt_dls,wire_length_um,7.555e+06
yurt_dls_b0,bench_enqueue_mpps,26.042
yurt_dls_b0,bench_release_mpps,26.046
yurt_dls_b0,cell_area_um2,1.02105e+06
yurt_dls_b0,core_area_um2,6.12757e+06
yurt_dls_b0,die_area_um2,6.23505e+06
yurt_dls_b0,die_aspect_ratio,1.40047
yurt_dls_b0,excepted_endpoints,19142
yurt_dls_b0,exceptions,17
yurt_dls_b0,hold_slack_ns,0.07074
yurt_dls_b0,max_delays_ns,9.6
yurt_dls_b0,period_ns,9.6
yurt_dls_b0,power_mw,152.903
yurt_dls_b0,setup_slack_ns,0.179397
yurt_dls_b0,synth_cells,88701
yurt_dls_b0,timed_endpoints,72693
yurt_dls_b0,wire_length_um,7.35171e+06
yurt_dls_b1,bench_enqueue_mpps,26.042
yurt_dls_b1,bench_release_mpps,26.046
yurt_dls_b1,cell_area_um2,1.02105e+06
yurt_dls_b1,core_area_um2,6.12757e+06
yurt_dls_b1,die_area_um2,6.23505e+06
yurt_dls_b1,die_aspect_ratio,1.40047
yurt_dls_b1,excepted_endpoints,19144
yurt_dls_b1,exceptions,17
yurt_dls_b1,hold_slack_ns,0.070862
yurt_dls_b1,max_delays_ns,9.6
yurt_dls_b1,period_ns,9.6
yurt_dls_b1,power_mw,152.924
yurt_dls_b1,setup_slack_ns,0.179397
yurt_dls_b1,synth_cells,89358
yurt_dls_b1,timed_endpoints,72699
yurt_dls_b1,wire_length_um,7.35891e+06
