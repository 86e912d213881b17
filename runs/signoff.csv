name,figure,value
bsf_channel,bench_accumulator_latency,1
bsf_channel,bench_columns,16
bsf_channel,bench_cycles,3673
bsf_channel,bench_pixels_per_cycle,64
bsf_channel,bench_sample_latency,6
bsf_channel,cell_area_um2,3650.86
bsf_channel,core_area_um2,7087.05
bsf_channel,die_area_um2,7479.54
bsf_channel,excepted_endpoints,1612
bsf_channel,exceptions,14
bsf_channel,hold_slack_ns,0.005
bsf_channel,max_delays_ns,6.6889
bsf_channel,period_ns,0.8889
bsf_channel,power_mw,6.86983
bsf_channel,setup_slack_ns,0.012608
bsf_channel,synth_cells,22497
bsf_channel,timed_endpoints,20244
bsf_channel,wire_length_um,118218
bsf_top,bench_accumulator_latency,1
bsf_top,bench_columns,16
bsf_top,bench_cycles,3673
bsf_top,bench_pixels_per_cycle,64
bsf_top,bench_sample_latency,6
bsf_top,cell_area_um2,3406.21
bsf_top,core_area_um2,90284.3
bsf_top,die_area_um2,93276.3
bsf_top,excepted_endpoints,1882
bsf_top,exceptions,14
bsf_top,hold_slack_ns,0.006071
bsf_top,max_delays_ns,6.6889
bsf_top,period_ns,0.8889
bsf_top,pixels_per_cycle_per_column,4
bsf_top,power_mw,184.198
bsf_top,setup_slack_ns,0.031018
bsf_top,synth_cells,18251
bsf_top,timed_endpoints,20452
bsf_top,wire_length_um,410619
