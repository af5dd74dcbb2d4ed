name,figure,value
ccm,bench_cycles,9311
ccm,bench_latency_cycles,17
ccm,bench_rate_pct,100
ccm,bench_stream_begin_ns,5174.5
ccm,bench_stream_end_ns,9269.5
ccm,cell_area_um2,7712.75
ccm,core_area_um2,34113
ccm,die_area_um2,35753
ccm,excepted_endpoints,8
ccm,exceptions,5
ccm,hold_slack_ns,0.010138
ccm,max_delays_ns,1
ccm,period_ns,1
ccm,power_mw,58.3569
ccm,setup_slack_ns,0.033845
ccm,synth_cells,42640
ccm,timed_endpoints,42988
ccm,wire_length_um,347222
ccm-eco,bench_cycles,9311
ccm-eco,bench_latency_cycles,17
ccm-eco,bench_rate_pct,100
ccm-eco,bench_stream_begin_ns,5174.5
ccm-eco,bench_stream_end_ns,9269.5
ccm-eco,cell_area_um2,7746
ccm-eco,core_area_um2,34113
ccm-eco,die_area_um2,35753
ccm-eco,excepted_endpoints,8
ccm-eco,exceptions,5
ccm-eco,hold_slack_ns,0.010138
ccm-eco,max_delays_ns,1
ccm-eco,period_ns,1
ccm-eco,power_mw,58.4098
ccm-eco,setup_slack_ns,0.033843
ccm-eco,synth_cells,42473
ccm-eco,timed_endpoints,43086
ccm-eco,wire_length_um,352590
ccm-lp,bench_cycles,9311
ccm-lp,bench_latency_cycles,17
ccm-lp,bench_rate_pct,100
ccm-lp,bench_stream_begin_ns,5174.5
ccm-lp,bench_stream_end_ns,9269.5
ccm-lp,cell_area_um2,7785.15
ccm-lp,core_area_um2,34113
ccm-lp,die_area_um2,35753
ccm-lp,excepted_endpoints,122
ccm-lp,exceptions,9
ccm-lp,hold_slack_ns,0.01001
ccm-lp,max_delays_ns,1
ccm-lp,multicycles,3
ccm-lp,period_ns,1
ccm-lp,power_mw,37.2808
ccm-lp,setup_slack_ns,0.045122
ccm-lp,synth_cells,42654
ccm-lp,timed_endpoints,41350
ccm-lp,wire_length_um,343920
ccm5,bench_cycles,13408
ccm5,bench_latency_cycles,18
ccm5,bench_rate_pct,100
ccm5,bench_stream_begin_ns,5174.5
ccm5,bench_stream_end_ns,13364.5
ccm5,cell_area_um2,5707.9
ccm5,core_area_um2,30465
ccm5,die_area_um2,32020.5
ccm5,excepted_endpoints,8
ccm5,exceptions,5
ccm5,hold_slack_ns,0.010193
ccm5,max_delays_ns,1
ccm5,period_ns,1
ccm5,power_mw,58.6479
ccm5,setup_slack_ns,0.046068
ccm5,synth_cells,30028
ccm5,timed_endpoints,32454
ccm5,wire_length_um,256783
ccm5-lp,bench_cycles,13408
ccm5-lp,bench_latency_cycles,18
ccm5-lp,bench_rate_pct,100
ccm5-lp,bench_stream_begin_ns,5174.5
ccm5-lp,bench_stream_end_ns,13364.5
ccm5-lp,cell_area_um2,5667.42
ccm5-lp,core_area_um2,30465
ccm5-lp,die_area_um2,32020.5
ccm5-lp,excepted_endpoints,122
ccm5-lp,exceptions,9
ccm5-lp,hold_slack_ns,0.010132
ccm5-lp,max_delays_ns,1
ccm5-lp,multicycles,3
ccm5-lp,period_ns,1
ccm5-lp,power_mw,35.477
ccm5-lp,setup_slack_ns,0.033009
ccm5-lp,synth_cells,30279
ccm5-lp,timed_endpoints,30718
ccm5-lp,wire_length_um,277734
ccm8k,bench_cycles,9311
ccm8k,bench_latency_cycles,17
ccm8k,bench_rate_pct,100
ccm8k,bench_stream_begin_ns,4305.2
ccm8k,bench_stream_end_ns,7712.2
ccm8k,cell_area_um2,8222.51
ccm8k,core_area_um2,34113
ccm8k,die_area_um2,35753
ccm8k,excepted_endpoints,18
ccm8k,exceptions,7
ccm8k,hold_slack_ns,0.010247
ccm8k,max_delays_ns,0.833
ccm8k,multicycles,3
ccm8k,period_ns,0.833
ccm8k,power_mw,40.6332
ccm8k,setup_slack_ns,0.042386
ccm8k,synth_cells,44139
ccm8k,timed_endpoints,43342
ccm8k,wire_length_um,339369
ccm8k-eco,bench_cycles,9311
ccm8k-eco,bench_latency_cycles,17
ccm8k-eco,bench_rate_pct,100
ccm8k-eco,bench_stream_begin_ns,4305.2
ccm8k-eco,bench_stream_end_ns,7712.2
ccm8k-eco,cell_area_um2,8426.47
ccm8k-eco,core_area_um2,34113
ccm8k-eco,die_area_um2,35753
ccm8k-eco,excepted_endpoints,70
ccm8k-eco,exceptions,13
ccm8k-eco,hold_slack_ns,0.009754
ccm8k-eco,max_delays_ns,0.833
ccm8k-eco,multicycles,3
ccm8k-eco,period_ns,0.833
ccm8k-eco,power_mw,41.2562
ccm8k-eco,setup_slack_ns,0.019118
ccm8k-eco,synth_cells,44195
ccm8k-eco,timed_endpoints,43858
ccm8k-eco,wire_length_um,357762
ccm8k-spare,bench_cycles,9311
ccm8k-spare,bench_latency_cycles,17
ccm8k-spare,bench_rate_pct,100
ccm8k-spare,bench_stream_begin_ns,4305.2
ccm8k-spare,bench_stream_end_ns,7712.2
ccm8k-spare,cell_area_um2,8426.47
ccm8k-spare,core_area_um2,34113
ccm8k-spare,die_area_um2,35753
ccm8k-spare,excepted_endpoints,38
ccm8k-spare,exceptions,11
ccm8k-spare,hold_slack_ns,0.009754
ccm8k-spare,max_delays_ns,0.833
ccm8k-spare,multicycles,3
ccm8k-spare,period_ns,0.833
ccm8k-spare,power_mw,41.2534
ccm8k-spare,setup_slack_ns,0.043296
ccm8k-spare,synth_cells,44190
ccm8k-spare,timed_endpoints,43856
ccm8k-spare,wire_length_um,357312
