name,figure,value
fit_partition,bench_cycles,87838
fit_partition,bench_lane_cycles_per_pixel,407
fit_partition,bench_power_from_ns,82872
fit_partition,bench_power_to_ns,744470
fit_partition,bench_rx_wait_cycles,7756
fit_partition,bench_side_fit_cycles,26049
fit_partition,cell_area_um2,1.14772e+06
fit_partition,core_area_um2,2.45707e+06
fit_partition,die_area_um2,2.48539e+06
fit_partition,excepted_endpoints,0
fit_partition,exceptions,4
fit_partition,hold_slack_ns,0.070755
fit_partition,period_ns,8.474
fit_partition,power_mw,92.6869
fit_partition,setup_slack_ns,0.030675
fit_partition,synth_cells,56576
fit_partition,timed_endpoints,32122
fit_partition,wire_length_um,3.07478e+06
