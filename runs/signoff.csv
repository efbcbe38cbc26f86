name,figure,value
rlp_slice,bench_key_latency_cycles,5
rlp_slice,bench_pieces_per_cycle,0.9995
rlp_slice,cell_area_um2,4867.94
rlp_slice,core_area_um2,14116
rlp_slice,die_area_um2,14657.7
rlp_slice,excepted_endpoints,0
rlp_slice,exceptions,4
rlp_slice,hold_slack_ns,0.006002
rlp_slice,period_ns,0.909
rlp_slice,power_mw,19.8249
rlp_slice,setup_slack_ns,0.04649
rlp_slice,synth_cells,20310
rlp_slice,timed_endpoints,39178
rlp_slice,wire_length_um,261453
rlp_top,bench_key_latency_cycles,5
rlp_top,bench_pieces_per_cycle,0.9995
rlp_top,cell_area_um2,4237.79
rlp_top,core_area_um2,92027.7
rlp_top,die_area_um2,93432.4
rlp_top,excepted_endpoints,320
rlp_top,exceptions,10
rlp_top,hold_slack_ns,0.00583
rlp_top,max_delays_ns,10.909
rlp_top,period_ns,0.909
rlp_top,power_mw,112.921
rlp_top,setup_slack_ns,0.072305
rlp_top,synth_cells,14372
rlp_top,timed_endpoints,28468
rlp_top,wire_length_um,301599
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
