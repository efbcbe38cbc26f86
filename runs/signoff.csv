name,figure,value
rlp_slice,bench_key_latency_cycles,5
rlp_slice,bench_pieces_per_cycle,0.9995
rlp_slice,cell_area_um2,4889.91
rlp_slice,core_area_um2,14125.5
rlp_slice,die_area_um2,14667.4
rlp_slice,excepted_endpoints,0
rlp_slice,exceptions,4
rlp_slice,hold_slack_ns,0.006214
rlp_slice,period_ns,0.909
rlp_slice,power_mw,19.8417
rlp_slice,setup_slack_ns,0.056027
rlp_slice,synth_cells,20376
rlp_slice,timed_endpoints,39182
rlp_slice,wire_length_um,260934
rlp_top,bench_key_latency_cycles,5
rlp_top,bench_pieces_per_cycle,0.9995
rlp_top,cell_area_um2,6320.09
rlp_top,core_area_um2,92073.1
rlp_top,die_area_um2,93478.2
rlp_top,excepted_endpoints,320
rlp_top,exceptions,10
rlp_top,hold_slack_ns,0.00541
rlp_top,max_delays_ns,10.909
rlp_top,period_ns,0.909
rlp_top,power_mw,113.386
rlp_top,setup_slack_ns,0.035488
rlp_top,synth_cells,21015
rlp_top,timed_endpoints,45240
rlp_top,wire_length_um,429825
rlp_top_eco,bench_key_latency_cycles,5
rlp_top_eco,bench_pieces_per_cycle,0.9995
rlp_top_eco,cell_area_um2,4237.79
rlp_top_eco,core_area_um2,92027.7
rlp_top_eco,die_area_um2,93432.4
rlp_top_eco,excepted_endpoints,320
rlp_top_eco,exceptions,10
rlp_top_eco,hold_slack_ns,0.005455
rlp_top_eco,max_delays_ns,10.909
rlp_top_eco,period_ns,0.909
rlp_top_eco,power_mw,112.921
rlp_top_eco,setup_slack_ns,0.072308
rlp_top_eco,synth_cells,14500
rlp_top_eco,timed_endpoints,28470
rlp_top_eco,wire_length_um,301787
