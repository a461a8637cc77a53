name,figure,value
yurt_dls,bench_enqueue_mpps,26.042
yurt_dls,bench_release_mpps,26.046
yurt_dls,cell_area_um2,942758
yurt_dls,core_area_um2,6.12757e+06
yurt_dls,die_area_um2,6.23505e+06
yurt_dls,die_aspect_ratio,1.40047
yurt_dls,excepted_endpoints,19150
yurt_dls,exceptions,17
yurt_dls,hold_slack_ns,0.07608
yurt_dls,max_delays_ns,9.6
yurt_dls,period_ns,9.6
yurt_dls,power_mw,240.839
yurt_dls,setup_slack_ns,0.605203
yurt_dls,synth_cells,93724
yurt_dls,timed_endpoints,72165
yurt_dls,wire_length_um,6.91296e+06
