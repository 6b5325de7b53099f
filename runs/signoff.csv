name,figure,value
ssc_tile,bench_latency_cycles,112
ssc_tile,bench_sample_cycles,354
ssc_tile,cell_area_um2,139703
ssc_tile,core_area_um2,500094
ssc_tile,die_area_um2,512305
ssc_tile,excepted_endpoints,0
ssc_tile,exceptions,4
ssc_tile,hold_slack_ns,0.024109
ssc_tile,period_ns,8.695
ssc_tile,power_mw,4.44729
ssc_tile,setup_slack_ns,1.34074
ssc_tile,synth_cells,9824
ssc_tile,timed_endpoints,4542
ssc_tile,wire_length_um,318050
ssc_tile-135,bench_latency_cycles,112
ssc_tile-135,bench_sample_cycles,354
ssc_tile-135,cell_area_um2,139375
ssc_tile-135,core_area_um2,500094
ssc_tile-135,die_area_um2,512305
ssc_tile-135,excepted_endpoints,0
ssc_tile-135,exceptions,4
ssc_tile-135,hold_slack_ns,0.059045
ssc_tile-135,period_ns,7.407
ssc_tile-135,power_mw,4.81652
ssc_tile-135,setup_slack_ns,0.161031
ssc_tile-135,synth_cells,9772
ssc_tile-135,timed_endpoints,4542
ssc_tile-135,wire_length_um,304224
ssc_top,bench_latency_cycles,112
ssc_top,bench_sample_cycles,354
ssc_top,cell_area_um2,434863
ssc_top,core_area_um2,3.94204e+06
ssc_top,die_area_um2,3.97282e+06
ssc_top,excepted_endpoints,1796
ssc_top,exceptions,10
ssc_top,hold_slack_ns,0.100253
ssc_top,max_delays_ns,8.695
ssc_top,period_ns,8.695
ssc_top,power_mw,39.6308
ssc_top,setup_slack_ns,0.635692
ssc_top,synth_cells,20605
ssc_top,timed_endpoints,27096
ssc_top,wire_length_um,1.9564e+06
ssc_top-135,bench_latency_cycles,112
ssc_top-135,bench_sample_cycles,354
ssc_top-135,cell_area_um2,439379
ssc_top-135,core_area_um2,3.94204e+06
ssc_top-135,die_area_um2,3.97282e+06
ssc_top-135,excepted_endpoints,1796
ssc_top-135,exceptions,10
ssc_top-135,hold_slack_ns,0.047474
ssc_top-135,max_delays_ns,7.407
ssc_top-135,period_ns,7.407
ssc_top-135,power_mw,43.5832
ssc_top-135,setup_slack_ns,0.173585
ssc_top-135,synth_cells,20658
ssc_top-135,timed_endpoints,27096
ssc_top-135,wire_length_um,1.92994e+06
ssc_top_error_mask,bench_latency_cycles,112
ssc_top_error_mask,bench_sample_cycles,354
ssc_top_error_mask,cell_area_um2,438060
ssc_top_error_mask,core_area_um2,3.94204e+06
ssc_top_error_mask,die_area_um2,3.97282e+06
ssc_top_error_mask,excepted_endpoints,1796
ssc_top_error_mask,exceptions,10
ssc_top_error_mask,hold_slack_ns,0.099255
ssc_top_error_mask,max_delays_ns,8.695
ssc_top_error_mask,period_ns,8.695
ssc_top_error_mask,power_mw,39.6619
ssc_top_error_mask,setup_slack_ns,0.585313
ssc_top_error_mask,synth_cells,20536
ssc_top_error_mask,timed_endpoints,27096
ssc_top_error_mask,wire_length_um,1.98583e+06
ssc_top_error_mask-135,bench_latency_cycles,112
ssc_top_error_mask-135,bench_sample_cycles,354
ssc_top_error_mask-135,cell_area_um2,442839
ssc_top_error_mask-135,core_area_um2,3.94204e+06
ssc_top_error_mask-135,die_area_um2,3.97282e+06
ssc_top_error_mask-135,excepted_endpoints,1796
ssc_top_error_mask-135,exceptions,10
ssc_top_error_mask-135,hold_slack_ns,0.046006
ssc_top_error_mask-135,max_delays_ns,7.407
ssc_top_error_mask-135,period_ns,7.407
ssc_top_error_mask-135,power_mw,43.6158
ssc_top_error_mask-135,setup_slack_ns,0.167698
ssc_top_error_mask-135,synth_cells,20661
ssc_top_error_mask-135,timed_endpoints,27096
ssc_top_error_mask-135,wire_length_um,1.95551e+06
