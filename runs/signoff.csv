name,figure,value
emtf_tile,bench_cycles_per_crossing,30
emtf_tile,bench_latency_cycles,107
emtf_tile,bench_window_end_ns,1898
emtf_tile,bench_window_start_ns,128
emtf_tile,cell_area_um2,5237.43
emtf_tile,core_area_um2,9005.45
emtf_tile,die_area_um2,9420.34
emtf_tile,excepted_endpoints,0
emtf_tile,exceptions,2
emtf_tile,hold_slack_ns,0.000865
emtf_tile,period_ns,0.8316
emtf_tile,power_mw,4.13026
emtf_tile,setup_slack_ns,0.010639
emtf_tile,synth_cells,35794
emtf_tile,timed_endpoints,21246
emtf_tile,wire_length_um,216699
emtf_top,bench_cycles_per_crossing,30
emtf_top,bench_latency_cycles,107
emtf_top,bench_window_end_ns,1898
emtf_top,bench_window_start_ns,128
emtf_top,cell_area_um2,9457.71
emtf_top,core_area_um2,116771
emtf_top,die_area_um2,118308
emtf_top,excepted_endpoints,884
emtf_top,exceptions,10
emtf_top,hold_slack_ns,0.003125
emtf_top,max_delays_ns,12.4949
emtf_top,period_ns,0.8316
emtf_top,power_mw,87.1328
emtf_top,setup_slack_ns,0.013947
emtf_top,synth_cells,52662
emtf_top,timed_endpoints,50520
emtf_top,wire_length_um,585202
