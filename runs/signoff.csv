name,figure,value
attn_partition,bench_drained_forward_latency,5
attn_partition,bench_forward_latency,5
attn_partition,bench_segment_cycles,72448
attn_partition,cell_area_um2,11193.3
attn_partition,core_area_um2,33011.9
attn_partition,die_area_um2,33872
attn_partition,excepted_endpoints,0
attn_partition,exceptions,2
attn_partition,hold_slack_ns,0.00607
attn_partition,period_ns,0.909
attn_partition,power_mw,72.2846
attn_partition,setup_slack_ns,0.011351
attn_partition,synth_cells,78791
attn_partition,timed_endpoints,40778
attn_partition,wire_length_um,479008
diamantina_attn,bench_drained_forward_latency,5
diamantina_attn,bench_forward_latency,5
diamantina_attn,bench_segment_cycles,72448
diamantina_attn,cell_area_um2,12597.6
diamantina_attn,core_area_um2,178983
diamantina_attn,die_area_um2,206516
diamantina_attn,excepted_endpoints,1922
diamantina_attn,exceptions,16
diamantina_attn,hold_slack_ns,-0.229616
diamantina_attn,max_delays_ns,5.909
diamantina_attn,period_ns,0.909
diamantina_attn,power_mw,391.032
diamantina_attn,setup_slack_ns,-0.822475
diamantina_attn,synth_cells,51381
diamantina_attn,timed_endpoints,53324
diamantina_attn,wire_length_um,2.31348e+06
