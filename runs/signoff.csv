name,figure,value
bsf_channel,bench_accumulator_latency,1
bsf_channel,bench_columns,16
bsf_channel,bench_cycles,3673
bsf_channel,bench_pixels_per_cycle,64
bsf_channel,bench_sample_latency,6
bsf_channel,cell_area_um2,3757.99
bsf_channel,core_area_um2,7255.77
bsf_channel,die_area_um2,7519.43
bsf_channel,excepted_endpoints,1816
bsf_channel,exceptions,14
bsf_channel,hold_slack_ns,0.004727
bsf_channel,max_delays_ns,6.6889
bsf_channel,period_ns,0.8889
bsf_channel,power_mw,7.60579
bsf_channel,setup_slack_ns,0.01928
bsf_channel,synth_cells,22788
bsf_channel,timed_endpoints,20712
bsf_channel,wire_length_um,122040
bsf_top,bench_accumulator_latency,1
bsf_top,bench_columns,16
bsf_top,bench_cycles,3673
bsf_top,bench_pixels_per_cycle,64
bsf_top,bench_sample_latency,6
bsf_top,cell_area_um2,3532.92
bsf_top,core_area_um2,90450.1
bsf_top,die_area_um2,93443.6
bsf_top,excepted_endpoints,1910
bsf_top,exceptions,12
bsf_top,hold_slack_ns,0.004663
bsf_top,max_delays_ns,6.6889
bsf_top,period_ns,0.8889
bsf_top,pixels_per_cycle_per_column,4
bsf_top,power_mw,187.817
bsf_top,setup_slack_ns,0.02776
bsf_top,synth_cells,17692
bsf_top,timed_endpoints,20808
bsf_top,wire_length_um,418045
