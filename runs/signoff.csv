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
fast_decoder,bench_peak_end_ns,1870
fast_decoder,bench_peak_start_ns,1328
fast_decoder,cell_area_um2,10829
fast_decoder,core_area_um2,28511.5
fast_decoder,die_area_um2,29568.2
fast_decoder,excepted_endpoints,10888
fast_decoder,exceptions,20
fast_decoder,hold_slack_ns,0.009716
fast_decoder,max_delays_ns,11
fast_decoder,period_ns,1
fast_decoder,power_mw,59.019
fast_decoder,setup_slack_ns,0.057533
fast_decoder,synth_cells,54078
fast_decoder,timed_endpoints,60779
fast_decoder,wire_length_um,540508
fast_decoder_1g1,bench_cycles,5298
fast_decoder_1g1,bench_fields_per_lane_cycle,0.9954
fast_decoder_1g1,bench_fields_per_lane_cycle_1400_interleaved,1
fast_decoder_1g1,bench_fields_per_lane_cycle_1400_whole,0.3595
fast_decoder_1g1,bench_fields_per_lane_cycle_1field,0.5
fast_decoder_1g1,bench_fields_per_lane_cycle_2field,1
fast_decoder_1g1,bench_fields_per_lane_cycle_3field,1
fast_decoder_1g1,bench_fields_per_lane_cycle_3field_items,1
fast_decoder_1g1,bench_fields_per_lane_cycle_bursts,0.4951
fast_decoder_1g1,bench_fields_per_lane_cycle_mixed,0.8
fast_decoder_1g1,bench_latency_cycles,13
fast_decoder_1g1,bench_peak_end_ns,1818.2
fast_decoder_1g1,bench_peak_start_ns,1325
fast_decoder_1g1,cell_area_um2,10915.3
fast_decoder_1g1,core_area_um2,28511.5
fast_decoder_1g1,die_area_um2,29568.2
fast_decoder_1g1,excepted_endpoints,10964
fast_decoder_1g1,exceptions,20
fast_decoder_1g1,hold_slack_ns,0.009691
fast_decoder_1g1,max_delays_ns,10.909
fast_decoder_1g1,period_ns,0.909
fast_decoder_1g1,power_mw,64.9338
fast_decoder_1g1,setup_slack_ns,0.003414
fast_decoder_1g1,synth_cells,54116
fast_decoder_1g1,timed_endpoints,60930
fast_decoder_1g1,wire_length_um,548895
fast_decoder_4lane,bench_cycles,5170
fast_decoder_4lane,bench_fields_per_lane_cycle,0.9966
fast_decoder_4lane,bench_fields_per_lane_cycle_1400_interleaved,0.9397
fast_decoder_4lane,bench_fields_per_lane_cycle_1400_whole,0.2712
fast_decoder_4lane,bench_fields_per_lane_cycle_1field,0.5
fast_decoder_4lane,bench_fields_per_lane_cycle_2field,1
fast_decoder_4lane,bench_fields_per_lane_cycle_3field,1
fast_decoder_4lane,bench_fields_per_lane_cycle_3field_items,0.75
fast_decoder_4lane,bench_fields_per_lane_cycle_bursts,0.4623
fast_decoder_4lane,bench_fields_per_lane_cycle_mixed,0.8
fast_decoder_4lane,bench_latency_cycles,13
fast_decoder_4lane,bench_peak_end_ns,1930
fast_decoder_4lane,bench_peak_start_ns,1393
fast_decoder_4lane,cell_area_um2,12946.2
fast_decoder_4lane,core_area_um2,32913.3
fast_decoder_4lane,die_area_um2,34047.7
fast_decoder_4lane,excepted_endpoints,11420
fast_decoder_4lane,exceptions,20
fast_decoder_4lane,hold_slack_ns,0.009205
fast_decoder_4lane,max_delays_ns,11
fast_decoder_4lane,period_ns,1
fast_decoder_4lane,power_mw,63.2994
fast_decoder_4lane,setup_slack_ns,0.020184
fast_decoder_4lane,synth_cells,63032
fast_decoder_4lane,timed_endpoints,72647
fast_decoder_4lane,wire_length_um,666980
fast_decoder_eco,bench_cycles,4870
fast_decoder_eco,bench_fields_per_lane_cycle,0.9954
fast_decoder_eco,bench_fields_per_lane_cycle_1400_interleaved,1
fast_decoder_eco,bench_fields_per_lane_cycle_1400_whole,0.3595
fast_decoder_eco,bench_fields_per_lane_cycle_1field,0.5
fast_decoder_eco,bench_fields_per_lane_cycle_2field,1
fast_decoder_eco,bench_fields_per_lane_cycle_3field,1
fast_decoder_eco,bench_fields_per_lane_cycle_3field_items,1
fast_decoder_eco,bench_fields_per_lane_cycle_bursts,0.4951
fast_decoder_eco,bench_fields_per_lane_cycle_mixed,0.8
fast_decoder_eco,bench_latency_cycles,13
fast_decoder_eco,bench_peak_end_ns,1870
fast_decoder_eco,bench_peak_start_ns,1328
fast_decoder_eco,cell_area_um2,10883.9
fast_decoder_eco,core_area_um2,28511.5
fast_decoder_eco,die_area_um2,29568.2
fast_decoder_eco,excepted_endpoints,10964
fast_decoder_eco,exceptions,20
fast_decoder_eco,hold_slack_ns,0.00969
fast_decoder_eco,max_delays_ns,11
fast_decoder_eco,period_ns,1
fast_decoder_eco,power_mw,59.1118
fast_decoder_eco,setup_slack_ns,0.055777
fast_decoder_eco,synth_cells,54116
fast_decoder_eco,timed_endpoints,60930
fast_decoder_eco,wire_length_um,547934
