name,figure,value
rlp_slice,bench_key_latency_cycles,5
rlp_slice,bench_pieces_per_cycle,0.9995
rlp_slice,cell_area_um2,5156.48
rlp_slice,core_area_um2,14130.2
rlp_slice,die_area_um2,14672.2
rlp_slice,excepted_endpoints,0
rlp_slice,exceptions,4
rlp_slice,hold_slack_ns,0.004244
rlp_slice,period_ns,0.909
rlp_slice,power_mw,19.8781
rlp_slice,setup_slack_ns,0.039372
rlp_slice,synth_cells,20247
rlp_slice,timed_endpoints,39086
rlp_slice,wire_length_um,225342
