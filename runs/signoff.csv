name,figure,value
ssc_tile,bench_latency_cycles,112
ssc_tile,bench_sample_cycles,354
ssc_tile,cell_area_um2,143777
ssc_tile,core_area_um2,500094
ssc_tile,die_area_um2,512305
ssc_tile,excepted_endpoints,0
ssc_tile,exceptions,4
ssc_tile,hold_slack_ns,0.064159
ssc_tile,period_ns,8.695
ssc_tile,power_mw,4.04392
ssc_tile,setup_slack_ns,1.22584
ssc_tile,synth_cells,9892
ssc_tile,timed_endpoints,4545
ssc_tile,wire_length_um,323144
ssc_tile-135,bench_latency_cycles,112
ssc_tile-135,bench_sample_cycles,354
ssc_tile-135,cell_area_um2,142229
ssc_tile-135,core_area_um2,500094
ssc_tile-135,die_area_um2,512305
ssc_tile-135,excepted_endpoints,0
ssc_tile-135,exceptions,4
ssc_tile-135,hold_slack_ns,0.015536
ssc_tile-135,period_ns,7.407
ssc_tile-135,power_mw,4.42826
ssc_tile-135,setup_slack_ns,0.138324
ssc_tile-135,synth_cells,9756
ssc_tile-135,timed_endpoints,4545
ssc_tile-135,wire_length_um,313561
ssc_tile_12slot,bench_latency_cycles,112
ssc_tile_12slot,bench_sample_cycles,354
ssc_tile_12slot,cell_area_um2,143118
ssc_tile_12slot,core_area_um2,699861
ssc_tile_12slot,die_area_um2,714257
ssc_tile_12slot,excepted_endpoints,0
ssc_tile_12slot,exceptions,4
ssc_tile_12slot,hold_slack_ns,0.078543
ssc_tile_12slot,period_ns,8.695
ssc_tile_12slot,power_mw,4.24138
ssc_tile_12slot,setup_slack_ns,0.441178
ssc_tile_12slot,synth_cells,9918
ssc_tile_12slot,timed_endpoints,4599
ssc_tile_12slot,wire_length_um,307904
ssc_top,bench_latency_cycles,112
ssc_top,bench_sample_cycles,354
ssc_top,cell_area_um2,448208
ssc_top,core_area_um2,3.94204e+06
ssc_top,die_area_um2,3.97282e+06
ssc_top,excepted_endpoints,1808
ssc_top,exceptions,10
ssc_top,hold_slack_ns,0.083729
ssc_top,max_delays_ns,8.695
ssc_top,period_ns,8.695
ssc_top,power_mw,30.9258
ssc_top,setup_slack_ns,0.559174
ssc_top,synth_cells,20515
ssc_top,timed_endpoints,27144
ssc_top,wire_length_um,1.94265e+06
ssc_top-135,bench_latency_cycles,112
ssc_top-135,bench_sample_cycles,354
ssc_top-135,cell_area_um2,450566
ssc_top-135,core_area_um2,3.94204e+06
ssc_top-135,die_area_um2,3.97282e+06
ssc_top-135,excepted_endpoints,1808
ssc_top-135,exceptions,10
ssc_top-135,hold_slack_ns,0.061606
ssc_top-135,max_delays_ns,7.407
ssc_top-135,period_ns,7.407
ssc_top-135,power_mw,34.5479
ssc_top-135,setup_slack_ns,0.164865
ssc_top-135,synth_cells,20607
ssc_top-135,timed_endpoints,27144
ssc_top-135,wire_length_um,1.9522e+06
ssc_top_12slot,bench_latency_cycles,112
ssc_top_12slot,bench_sample_cycles,354
ssc_top_12slot,cell_area_um2,466283
ssc_top_12slot,core_area_um2,5.21576e+06
ssc_top_12slot,die_area_um2,5.24647e+06
ssc_top_12slot,excepted_endpoints,2202
ssc_top_12slot,exceptions,10
ssc_top_12slot,hold_slack_ns,0.058029
ssc_top_12slot,max_delays_ns,8.695
ssc_top_12slot,period_ns,8.695
ssc_top_12slot,power_mw,33.3099
ssc_top_12slot,setup_slack_ns,0.407758
ssc_top_12slot,synth_cells,21208
ssc_top_12slot,timed_endpoints,28053
ssc_top_12slot,wire_length_um,2.19989e+06
ssc_top_12slot_ready_edge,bench_latency_cycles,112
ssc_top_12slot_ready_edge,bench_sample_cycles,354
ssc_top_12slot_ready_edge,cell_area_um2,466283
ssc_top_12slot_ready_edge,core_area_um2,5.21576e+06
ssc_top_12slot_ready_edge,die_area_um2,5.24647e+06
ssc_top_12slot_ready_edge,excepted_endpoints,2210
ssc_top_12slot_ready_edge,exceptions,10
ssc_top_12slot_ready_edge,hold_slack_ns,0.058042
ssc_top_12slot_ready_edge,max_delays_ns,8.695
ssc_top_12slot_ready_edge,period_ns,8.695
ssc_top_12slot_ready_edge,power_mw,33.3102
ssc_top_12slot_ready_edge,setup_slack_ns,0.407721
ssc_top_12slot_ready_edge,synth_cells,21196
ssc_top_12slot_ready_edge,timed_endpoints,28056
ssc_top_12slot_ready_edge,wire_length_um,2.20022e+06
ssc_top_map_resend,bench_latency_cycles,112
ssc_top_map_resend,bench_sample_cycles,354
ssc_top_map_resend,cell_area_um2,448208
ssc_top_map_resend,core_area_um2,3.94204e+06
ssc_top_map_resend,die_area_um2,3.97282e+06
ssc_top_map_resend,excepted_endpoints,1808
ssc_top_map_resend,exceptions,10
ssc_top_map_resend,hold_slack_ns,0.084798
ssc_top_map_resend,max_delays_ns,8.695
ssc_top_map_resend,period_ns,8.695
ssc_top_map_resend,power_mw,30.935
ssc_top_map_resend,setup_slack_ns,0.537205
ssc_top_map_resend,synth_cells,20582
ssc_top_map_resend,timed_endpoints,27144
ssc_top_map_resend,wire_length_um,1.95728e+06
ssc_top_map_resend-135,bench_latency_cycles,112
ssc_top_map_resend-135,bench_sample_cycles,354
ssc_top_map_resend-135,cell_area_um2,450566
ssc_top_map_resend-135,core_area_um2,3.94204e+06
ssc_top_map_resend-135,die_area_um2,3.97282e+06
ssc_top_map_resend-135,excepted_endpoints,1808
ssc_top_map_resend-135,exceptions,10
ssc_top_map_resend-135,hold_slack_ns,0.062046
ssc_top_map_resend-135,max_delays_ns,7.407
ssc_top_map_resend-135,period_ns,7.407
ssc_top_map_resend-135,power_mw,34.5543
ssc_top_map_resend-135,setup_slack_ns,0.154705
ssc_top_map_resend-135,synth_cells,20656
ssc_top_map_resend-135,timed_endpoints,27144
ssc_top_map_resend-135,wire_length_um,1.96553e+06
ssc_top_ready_edge,bench_latency_cycles,112
ssc_top_ready_edge,bench_sample_cycles,354
ssc_top_ready_edge,cell_area_um2,448208
ssc_top_ready_edge,core_area_um2,3.94204e+06
ssc_top_ready_edge,die_area_um2,3.97282e+06
ssc_top_ready_edge,excepted_endpoints,1816
ssc_top_ready_edge,exceptions,10
ssc_top_ready_edge,hold_slack_ns,0.084795
ssc_top_ready_edge,max_delays_ns,8.695
ssc_top_ready_edge,period_ns,8.695
ssc_top_ready_edge,power_mw,30.9351
ssc_top_ready_edge,setup_slack_ns,0.537205
ssc_top_ready_edge,synth_cells,20584
ssc_top_ready_edge,timed_endpoints,27147
ssc_top_ready_edge,wire_length_um,1.95773e+06
ssc_top_ready_edge-135,bench_latency_cycles,112
ssc_top_ready_edge-135,bench_sample_cycles,354
ssc_top_ready_edge-135,cell_area_um2,450566
ssc_top_ready_edge-135,core_area_um2,3.94204e+06
ssc_top_ready_edge-135,die_area_um2,3.97282e+06
ssc_top_ready_edge-135,excepted_endpoints,1816
ssc_top_ready_edge-135,exceptions,10
ssc_top_ready_edge-135,hold_slack_ns,0.062055
ssc_top_ready_edge-135,max_delays_ns,7.407
ssc_top_ready_edge-135,period_ns,7.407
ssc_top_ready_edge-135,power_mw,34.5544
ssc_top_ready_edge-135,setup_slack_ns,0.154547
ssc_top_ready_edge-135,synth_cells,20647
ssc_top_ready_edge-135,timed_endpoints,27147
ssc_top_ready_edge-135,wire_length_um,1.9659e+06
ssc_top_row,bench_latency_cycles,112
ssc_top_row,bench_sample_cycles,354
ssc_top_row,cell_area_um2,465780
ssc_top_row,core_area_um2,4.03967e+06
ssc_top_row,die_area_um2,4.08176e+06
ssc_top_row,excepted_endpoints,1808
ssc_top_row,exceptions,10
ssc_top_row,hold_slack_ns,0.081956
ssc_top_row,max_delays_ns,8.695
ssc_top_row,period_ns,8.695
ssc_top_row,power_mw,31.7862
ssc_top_row,setup_slack_ns,0.745967
ssc_top_row,synth_cells,20582
ssc_top_row,timed_endpoints,27144
ssc_top_row,wire_length_um,2.87095e+06
ssc_top_row-135,bench_latency_cycles,112
ssc_top_row-135,bench_sample_cycles,354
ssc_top_row-135,cell_area_um2,487197
ssc_top_row-135,core_area_um2,4.03967e+06
ssc_top_row-135,die_area_um2,4.08176e+06
ssc_top_row-135,excepted_endpoints,1808
ssc_top_row-135,exceptions,10
ssc_top_row-135,hold_slack_ns,0.0506
ssc_top_row-135,max_delays_ns,7.407
ssc_top_row-135,period_ns,7.407
ssc_top_row-135,power_mw,35.3384
ssc_top_row-135,setup_slack_ns,0.349036
ssc_top_row-135,synth_cells,20656
ssc_top_row-135,timed_endpoints,27144
ssc_top_row-135,wire_length_um,2.96866e+06
ssc_top_row_ready_edge,bench_latency_cycles,112
ssc_top_row_ready_edge,bench_sample_cycles,354
ssc_top_row_ready_edge,cell_area_um2,465780
ssc_top_row_ready_edge,core_area_um2,4.03967e+06
ssc_top_row_ready_edge,die_area_um2,4.08176e+06
ssc_top_row_ready_edge,excepted_endpoints,1816
ssc_top_row_ready_edge,exceptions,10
ssc_top_row_ready_edge,hold_slack_ns,0.081956
ssc_top_row_ready_edge,max_delays_ns,8.695
ssc_top_row_ready_edge,period_ns,8.695
ssc_top_row_ready_edge,power_mw,31.7863
ssc_top_row_ready_edge,setup_slack_ns,0.745963
ssc_top_row_ready_edge,synth_cells,20584
ssc_top_row_ready_edge,timed_endpoints,27147
ssc_top_row_ready_edge,wire_length_um,2.87125e+06
ssc_top_row_ready_edge-135,bench_latency_cycles,112
ssc_top_row_ready_edge-135,bench_sample_cycles,354
ssc_top_row_ready_edge-135,cell_area_um2,487197
ssc_top_row_ready_edge-135,core_area_um2,4.03967e+06
ssc_top_row_ready_edge-135,die_area_um2,4.08176e+06
ssc_top_row_ready_edge-135,excepted_endpoints,1816
ssc_top_row_ready_edge-135,exceptions,10
ssc_top_row_ready_edge-135,hold_slack_ns,0.050599
ssc_top_row_ready_edge-135,max_delays_ns,7.407
ssc_top_row_ready_edge-135,period_ns,7.407
ssc_top_row_ready_edge-135,power_mw,35.3386
ssc_top_row_ready_edge-135,setup_slack_ns,0.349047
ssc_top_row_ready_edge-135,synth_cells,20647
ssc_top_row_ready_edge-135,timed_endpoints,27147
ssc_top_row_ready_edge-135,wire_length_um,2.9688e+06
