name,figure,value
ssc_tile,bench_latency_cycles,112
ssc_tile,bench_sample_cycles,354
ssc_tile,cell_area_um2,140043
ssc_tile,core_area_um2,500094
ssc_tile,die_area_um2,512305
ssc_tile,excepted_endpoints,0
ssc_tile,exceptions,4
ssc_tile,hold_slack_ns,0.067054
ssc_tile,period_ns,8.695
ssc_tile,power_mw,3.76937
ssc_tile,setup_slack_ns,1.23484
ssc_tile,synth_cells,9892
ssc_tile,timed_endpoints,4545
ssc_tile,wire_length_um,319018
ssc_tile-135,bench_latency_cycles,112
ssc_tile-135,bench_sample_cycles,354
ssc_tile-135,cell_area_um2,138885
ssc_tile-135,core_area_um2,500094
ssc_tile-135,die_area_um2,512305
ssc_tile-135,excepted_endpoints,0
ssc_tile-135,exceptions,4
ssc_tile-135,hold_slack_ns,0.067348
ssc_tile-135,period_ns,7.407
ssc_tile-135,power_mw,4.17927
ssc_tile-135,setup_slack_ns,0.15184
ssc_tile-135,synth_cells,9756
ssc_tile-135,timed_endpoints,4545
ssc_tile-135,wire_length_um,308576
ssc_top,bench_latency_cycles,112
ssc_top,bench_sample_cycles,354
ssc_top,cell_area_um2,440921
ssc_top,core_area_um2,3.94204e+06
ssc_top,die_area_um2,3.97282e+06
ssc_top,excepted_endpoints,1808
ssc_top,exceptions,10
ssc_top,hold_slack_ns,0.082184
ssc_top,max_delays_ns,8.695
ssc_top,period_ns,8.695
ssc_top,power_mw,29.3501
ssc_top,setup_slack_ns,1.02198
ssc_top,synth_cells,20499
ssc_top,timed_endpoints,27144
ssc_top,wire_length_um,1.96478e+06
ssc_top-135,bench_latency_cycles,112
ssc_top-135,bench_sample_cycles,354
ssc_top-135,cell_area_um2,445107
ssc_top-135,core_area_um2,3.94204e+06
ssc_top-135,die_area_um2,3.97282e+06
ssc_top-135,excepted_endpoints,1808
ssc_top-135,exceptions,10
ssc_top-135,hold_slack_ns,0.071074
ssc_top-135,max_delays_ns,7.407
ssc_top-135,period_ns,7.407
ssc_top-135,power_mw,32.8954
ssc_top-135,setup_slack_ns,0.243056
ssc_top-135,synth_cells,20562
ssc_top-135,timed_endpoints,27144
ssc_top-135,wire_length_um,2.01268e+06
