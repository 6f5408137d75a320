name,figure,value
fast_decoder,bench_cycles,4810
fast_decoder,bench_fields_per_lane_cycle,0.9954
fast_decoder,bench_fields_per_lane_cycle_1400_interleaved,1
fast_decoder,bench_fields_per_lane_cycle_1400_whole,0.3595
fast_decoder,bench_fields_per_lane_cycle_1field,0.5
fast_decoder,bench_fields_per_lane_cycle_2field,1
fast_decoder,bench_fields_per_lane_cycle_3field,1
fast_decoder,bench_fields_per_lane_cycle_3field_items,1
fast_decoder,bench_fields_per_lane_cycle_bursts,0.4951
fast_decoder,bench_fields_per_lane_cycle_mixed,0.8
fast_decoder,bench_latency_cycles,13
fast_decoder,cell_area_um2,10851.1
fast_decoder,core_area_um2,28511.5
fast_decoder,die_area_um2,29568.2
fast_decoder,excepted_endpoints,10888
fast_decoder,exceptions,20
fast_decoder,hold_slack_ns,0.009239
fast_decoder,max_delays_ns,11
fast_decoder,period_ns,1
fast_decoder,power_mw,49.2823
fast_decoder,setup_slack_ns,0.070389
fast_decoder,synth_cells,54078
fast_decoder,timed_endpoints,60779
fast_decoder,wire_length_um,539730
