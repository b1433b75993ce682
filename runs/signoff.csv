name,figure,value
fit_partition,bench_cycles,88414
fit_partition,bench_dark_run_lane_cycles_per_pixel,316
fit_partition,bench_dark_scattered_lane_cycles_per_pixel,315
fit_partition,bench_lane_cycles_per_pixel,407
fit_partition,bench_power_from_ns,82862
fit_partition,bench_power_to_ns,707450
fit_partition,bench_rx_wait_cycles,6520
fit_partition,bench_side_fit_cycles,26049
fit_partition,cell_area_um2,1.16332e+06
fit_partition,core_area_um2,2.46012e+06
fit_partition,die_area_um2,2.48849e+06
fit_partition,excepted_endpoints,0
fit_partition,exceptions,4
fit_partition,hold_slack_ns,0.051277
fit_partition,period_ns,8
fit_partition,power_mw,97.1836
fit_partition,setup_slack_ns,0.028732
fit_partition,synth_cells,63267
fit_partition,timed_endpoints,32488
fit_partition,wire_length_um,3.33144e+06
fit_partition_eco,bench_cycles,87838
fit_partition_eco,bench_dark_run_lane_cycles_per_pixel,312
fit_partition_eco,bench_dark_scattered_lane_cycles_per_pixel,315
fit_partition_eco,bench_lane_cycles_per_pixel,407
fit_partition_eco,bench_power_from_ns,82872
fit_partition_eco,bench_power_to_ns,744470
fit_partition_eco,bench_rx_wait_cycles,7756
fit_partition_eco,bench_side_fit_cycles,26049
fit_partition_eco,cell_area_um2,1.16134e+06
fit_partition_eco,core_area_um2,2.45208e+06
fit_partition_eco,die_area_um2,2.48041e+06
fit_partition_eco,excepted_endpoints,0
fit_partition_eco,exceptions,4
fit_partition_eco,hold_slack_ns,0.042486
fit_partition_eco,period_ns,8.474
fit_partition_eco,power_mw,96.1982
fit_partition_eco,setup_slack_ns,0.003314
fit_partition_eco,synth_cells,56674
fit_partition_eco,timed_endpoints,32254
fit_partition_eco,wire_length_um,3.40085e+06
flim_fitter,bench_cycles,88414
flim_fitter,bench_dark_run_lane_cycles_per_pixel,316
flim_fitter,bench_dark_scattered_lane_cycles_per_pixel,315
flim_fitter,bench_lane_cycles_per_pixel,407
flim_fitter,bench_power_from_ns,82862
flim_fitter,bench_power_to_ns,707450
flim_fitter,bench_rx_wait_cycles,6520
flim_fitter,bench_side_fit_cycles,26049
flim_fitter,cell_area_um2,525878
flim_fitter,core_area_um2,1.32354e+07
flim_fitter,die_area_um2,1.33981e+07
flim_fitter,excepted_endpoints,3148
flim_fitter,exceptions,24
flim_fitter,hold_slack_ns,0.076873
flim_fitter,max_delays_ns,48
flim_fitter,period_ns,8
flim_fitter,power_mw,433.58
flim_fitter,setup_slack_ns,0.649142
flim_fitter,synth_cells,14347
flim_fitter,timed_endpoints,20942
flim_fitter,wire_length_um,1.80941e+06
flim_fitter_eco,bench_cycles,87838
flim_fitter_eco,bench_dark_run_lane_cycles_per_pixel,312
flim_fitter_eco,bench_dark_scattered_lane_cycles_per_pixel,315
flim_fitter_eco,bench_lane_cycles_per_pixel,407
flim_fitter_eco,bench_power_from_ns,82872
flim_fitter_eco,bench_power_to_ns,744470
flim_fitter_eco,bench_rx_wait_cycles,7756
flim_fitter_eco,bench_side_fit_cycles,26049
flim_fitter_eco,cell_area_um2,521288
flim_fitter_eco,core_area_um2,1.32006e+07
flim_fitter_eco,die_area_um2,1.33632e+07
flim_fitter_eco,excepted_endpoints,3088
flim_fitter_eco,exceptions,24
flim_fitter_eco,hold_slack_ns,0.067209
flim_fitter_eco,max_delays_ns,48.474
flim_fitter_eco,period_ns,8.474
flim_fitter_eco,power_mw,426.982
flim_fitter_eco,setup_slack_ns,0.353909
flim_fitter_eco,synth_cells,15212
flim_fitter_eco,timed_endpoints,20748
flim_fitter_eco,wire_length_um,1.81507e+06
