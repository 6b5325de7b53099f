name,figure,value
ssc_tile,bench_latency_cycles,112
ssc_tile,bench_sample_cycles,354
ssc_tile,cell_area_um2,140333
ssc_tile,core_area_um2,500176
ssc_tile,die_area_um2,512557
ssc_tile,excepted_endpoints,0
ssc_tile,exceptions,2
ssc_tile,hold_slack_ns,0.050355
ssc_tile,period_ns,8.695
ssc_tile,power_mw,4.37797
ssc_tile,setup_slack_ns,1.10038
ssc_tile,synth_cells,9824
ssc_tile,timed_endpoints,3028
ssc_tile,wire_length_um,325247
