name,figure,value
toroa_dtl,bench_decoder_rate_pct,100
toroa_dtl,bench_fourbeat_rate_pct,83.7
toroa_dtl,bench_frame_end_ns,65706
toroa_dtl,bench_frame_start_ns,1704
toroa_dtl,bench_scanout_rate_pct,100
toroa_dtl,bench_switch_to_low_ns,11.9
toroa_dtl,bench_switch_to_perf_ns,12.2
toroa_dtl,cell_area_um2,7701.24
toroa_dtl,core_area_um2,54965.4
toroa_dtl,die_area_um2,56045.5
toroa_dtl,excepted_endpoints,11806
toroa_dtl,exceptions,31
toroa_dtl,hold_slack_ns,0.010337
toroa_dtl,max_delays_ns,2.8889
toroa_dtl,period_ns,1
toroa_dtl,power_mw,87.1027
toroa_dtl,setup_slack_ns,0.058202
toroa_dtl,synth_cells,35786
toroa_dtl,timed_endpoints,79064
toroa_dtl,wire_length_um,642186
toroa_dtl_1200,bench_decoder_rate_pct,101.1
toroa_dtl_1200,bench_fourbeat_rate_pct,78.4
toroa_dtl_1200,bench_frame_end_ns,65623
toroa_dtl_1200,bench_frame_start_ns,1620
toroa_dtl_1200,bench_scanout_rate_pct,100
toroa_dtl_1200,bench_switch_to_low_ns,13.5
toroa_dtl_1200,bench_switch_to_perf_ns,11.1
toroa_dtl_1200,cell_area_um2,7701.49
toroa_dtl_1200,core_area_um2,54965.4
toroa_dtl_1200,die_area_um2,56045.5
toroa_dtl_1200,excepted_endpoints,11806
toroa_dtl_1200,exceptions,31
toroa_dtl_1200,hold_slack_ns,0.010337
toroa_dtl_1200,max_delays_ns,2.8333
toroa_dtl_1200,period_ns,1
toroa_dtl_1200,power_mw,91.588
toroa_dtl_1200,setup_slack_ns,0.030047
toroa_dtl_1200,synth_cells,35786
toroa_dtl_1200,timed_endpoints,79064
toroa_dtl_1200,wire_length_um,642186
toroa_dtl_eco1,bench_decoder_rate_pct,100
toroa_dtl_eco1,bench_fourbeat_rate_pct,83.7
toroa_dtl_eco1,bench_frame_end_ns,65709
toroa_dtl_eco1,bench_frame_start_ns,1707
toroa_dtl_eco1,bench_scanout_rate_pct,100
toroa_dtl_eco1,bench_switch_to_low_ns,14.5
toroa_dtl_eco1,bench_switch_to_perf_ns,11.2
toroa_dtl_eco1,cell_area_um2,8157.38
toroa_dtl_eco1,core_area_um2,54965.4
toroa_dtl_eco1,die_area_um2,56045.5
toroa_dtl_eco1,excepted_endpoints,11784
toroa_dtl_eco1,exceptions,31
toroa_dtl_eco1,hold_slack_ns,0.012229
toroa_dtl_eco1,max_delays_ns,2.8889
toroa_dtl_eco1,period_ns,1
toroa_dtl_eco1,power_mw,87.6544
toroa_dtl_eco1,setup_slack_ns,0.019957
toroa_dtl_eco1,synth_cells,35646
toroa_dtl_eco1,timed_endpoints,78503
toroa_dtl_eco1,wire_length_um,654829
toroa_dtl_eco2,bench_decoder_rate_pct,100
toroa_dtl_eco2,bench_fourbeat_rate_pct,83.7
toroa_dtl_eco2,bench_frame_end_ns,65709
toroa_dtl_eco2,bench_frame_start_ns,1707
toroa_dtl_eco2,bench_scanout_rate_pct,100
toroa_dtl_eco2,bench_switch_to_low_ns,14.5
toroa_dtl_eco2,bench_switch_to_perf_ns,11.2
toroa_dtl_eco2,cell_area_um2,8157.19
toroa_dtl_eco2,core_area_um2,54965.4
toroa_dtl_eco2,die_area_um2,56045.5
toroa_dtl_eco2,excepted_endpoints,11784
toroa_dtl_eco2,exceptions,31
toroa_dtl_eco2,hold_slack_ns,0.012229
toroa_dtl_eco2,max_delays_ns,2.8889
toroa_dtl_eco2,period_ns,1
toroa_dtl_eco2,power_mw,87.6668
toroa_dtl_eco2,setup_slack_ns,0.041193
toroa_dtl_eco2,synth_cells,35646
toroa_dtl_eco2,timed_endpoints,78503
toroa_dtl_eco2,wire_length_um,654833
