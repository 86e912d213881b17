name,figure,value
bsf_channel,bench_accumulator_latency,1
bsf_channel,bench_columns,16
bsf_channel,bench_cycles,3673
bsf_channel,bench_pixels_per_cycle,64
bsf_channel,bench_sample_latency,6
bsf_channel,cell_area_um2,3770.68
bsf_channel,core_area_um2,7255.77
bsf_channel,die_area_um2,7519.43
bsf_channel,excepted_endpoints,1816
bsf_channel,exceptions,14
bsf_channel,hold_slack_ns,0.002229
bsf_channel,max_delays_ns,6.6889
bsf_channel,period_ns,0.8889
bsf_channel,power_mw,7.20638
bsf_channel,setup_slack_ns,0.012649
bsf_channel,synth_cells,22933
bsf_channel,timed_endpoints,20712
bsf_channel,wire_length_um,121962
bsf_top,bench_accumulator_latency,1
bsf_top,bench_columns,16
bsf_top,bench_cycles,3673
bsf_top,bench_pixels_per_cycle,64
bsf_top,bench_sample_latency,6
bsf_top,cell_area_um2,3670.14
bsf_top,core_area_um2,90450.1
bsf_top,die_area_um2,93443.6
bsf_top,excepted_endpoints,2186
bsf_top,exceptions,12
bsf_top,hold_slack_ns,0.004607
bsf_top,max_delays_ns,6.6889
bsf_top,period_ns,0.8889
bsf_top,pixels_per_cycle_per_column,4
bsf_top,power_mw,186.429
bsf_top,setup_slack_ns,0.021744
bsf_top,synth_cells,18663
bsf_top,timed_endpoints,20992
bsf_top,wire_length_um,437909
