name,figure,value
fca_partition,bench_cycles,2514
fca_partition,cell_area_um2,244710
fca_partition,core_area_um2,1.13488e+06
fca_partition,die_area_um2,1.15405e+06
fca_partition,excepted_endpoints,0
fca_partition,exceptions,2
fca_partition,hold_slack_ns,0.071305
fca_partition,period_ns,29.628
fca_partition,power_mw,6.35936
fca_partition,setup_slack_ns,0.47769
fca_partition,synth_cells,12792
fca_partition,timed_endpoints,10066
fca_partition,wire_length_um,869232
fca_top,bench_cycles,31558
fca_top,bench_frame_latency_cycles,162
fca_top,bench_output_samples_per_cycle,1
fca_top,cell_area_um2,598935
fca_top,core_area_um2,9.94873e+06
fca_top,die_area_um2,1.00056e+07
fca_top,excepted_endpoints,190
fca_top,exceptions,11
fca_top,hold_slack_ns,0.049664
fca_top,max_delays_ns,22.221
fca_top,period_ns,7.407
fca_top,power_mw,83.5529
fca_top,setup_slack_ns,0.119233
fca_top,synth_cells,26676
fca_top,timed_endpoints,29314
fca_top,wire_length_um,1.92923e+06
fca_top-invert,bench_cycles,31558
fca_top-invert,bench_frame_latency_cycles,162
fca_top-invert,bench_output_samples_per_cycle,1
fca_top-invert,cell_area_um2,634479
fca_top-invert,core_area_um2,9.94873e+06
fca_top-invert,die_area_um2,1.00056e+07
fca_top-invert,excepted_endpoints,190
fca_top-invert,exceptions,11
fca_top-invert,hold_slack_ns,0.056065
fca_top-invert,max_delays_ns,22.221
fca_top-invert,period_ns,7.407
fca_top-invert,power_mw,95.5524
fca_top-invert,setup_slack_ns,0.242204
fca_top-invert,synth_cells,29672
fca_top-invert,timed_endpoints,30532
fca_top-invert,wire_length_um,2.14102e+06
fca_top-taps6,bench_cycles,31558
fca_top-taps6,bench_frame_latency_cycles,162
fca_top-taps6,bench_output_samples_per_cycle,1
fca_top-taps6,cell_area_um2,633539
fca_top-taps6,core_area_um2,9.94873e+06
fca_top-taps6,die_area_um2,1.00056e+07
fca_top-taps6,excepted_endpoints,190
fca_top-taps6,exceptions,11
fca_top-taps6,hold_slack_ns,0.056568
fca_top-taps6,max_delays_ns,22.221
fca_top-taps6,period_ns,7.407
fca_top-taps6,power_mw,95.2312
fca_top-taps6,setup_slack_ns,0.239838
fca_top-taps6,synth_cells,29730
fca_top-taps6,timed_endpoints,30514
fca_top-taps6,wire_length_um,2.13176e+06
