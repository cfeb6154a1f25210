name,figure,value
pasodoble_feq,bench_contended_latency_cycles,10633
pasodoble_feq,bench_latency_cycles,3727
pasodoble_feq,bench_symbol_cycles,3715
pasodoble_feq,cell_area_um2,10307
pasodoble_feq,core_area_um2,55532.3
pasodoble_feq,die_area_um2,57644.7
pasodoble_feq,excepted_endpoints,682
pasodoble_feq,exceptions,17
pasodoble_feq,hold_slack_ns,0.004862
pasodoble_feq,max_delays_ns,5.24
pasodoble_feq,period_ns,1.24
pasodoble_feq,power_mw,76.1458
pasodoble_feq,setup_slack_ns,0.012663
pasodoble_feq,synth_cells,75750
pasodoble_feq,timed_endpoints,28832
pasodoble_feq,wire_length_um,636896
