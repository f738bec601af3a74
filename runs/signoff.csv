name,figure,value
fca_partition,bench_cycles,31558
fca_partition,bench_frame_latency_cycles,162
fca_partition,bench_output_samples_per_cycle,1
fca_partition,cell_area_um2,241977
fca_partition,core_area_um2,1.13488e+06
fca_partition,die_area_um2,1.15405e+06
fca_partition,excepted_endpoints,0
fca_partition,exceptions,2
fca_partition,hold_slack_ns,0.095247
fca_partition,period_ns,29.628
fca_partition,power_mw,5.69982
fca_partition,setup_slack_ns,0.059801
fca_partition,synth_cells,12792
fca_partition,timed_endpoints,10066
fca_partition,wire_length_um,870250
