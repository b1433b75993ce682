name,figure,value
fit_partition,bench_cycles,87826
fit_partition,bench_lane_cycles_per_pixel,407
fit_partition,bench_power_from_ns,82872
fit_partition,bench_power_to_ns,744369
fit_partition,bench_rx_wait_cycles,7753
fit_partition,bench_side_fit_cycles,26045
fit_partition,cell_area_um2,1.1299e+06
fit_partition,core_area_um2,2.45091e+06
fit_partition,die_area_um2,2.4792e+06
fit_partition,excepted_endpoints,0
fit_partition,exceptions,4
fit_partition,hold_slack_ns,-0.037514
fit_partition,period_ns,8.474
fit_partition,power_mw,88.2592
fit_partition,setup_slack_ns,-0.600666
fit_partition,synth_cells,55705
fit_partition,timed_endpoints,31842
fit_partition,wire_length_um,3.03021e+06
