name,figure,value
yurt_dls,bench_enqueue_mpps,26.042
yurt_dls,bench_release_mpps,26.046
yurt_dls,cell_area_um2,975172
yurt_dls,core_area_um2,6.12757e+06
yurt_dls,die_area_um2,6.23505e+06
yurt_dls,die_aspect_ratio,1.40047
yurt_dls,excepted_endpoints,19150
yurt_dls,exceptions,17
yurt_dls,hold_slack_ns,0.077287
yurt_dls,max_delays_ns,9.6
yurt_dls,period_ns,9.6
yurt_dls,power_mw,248.13
yurt_dls,setup_slack_ns,1.02057
yurt_dls,synth_cells,93724
yurt_dls,timed_endpoints,72165
yurt_dls,wire_length_um,6.9941e+06
yurt_dls_b0,bench_enqueue_mpps,26.042
yurt_dls_b0,bench_release_mpps,26.046
yurt_dls_b0,cell_area_um2,975422
yurt_dls_b0,core_area_um2,6.12757e+06
yurt_dls_b0,die_area_um2,6.23505e+06
yurt_dls_b0,die_aspect_ratio,1.40047
yurt_dls_b0,excepted_endpoints,19150
yurt_dls_b0,exceptions,17
yurt_dls_b0,hold_slack_ns,0.057287
yurt_dls_b0,max_delays_ns,9.6
yurt_dls_b0,period_ns,9.6
yurt_dls_b0,power_mw,248.149
yurt_dls_b0,setup_slack_ns,0.722575
yurt_dls_b0,synth_cells,93724
yurt_dls_b0,timed_endpoints,72165
yurt_dls_b0,wire_length_um,6.99122e+06
