name,figure,value
pasodoble_feq,bench_contended_latency_cycles,10633
pasodoble_feq,bench_latency_cycles,3727
pasodoble_feq,bench_symbol_cycles,3715
pasodoble_feq,cell_area_um2,10331.3
pasodoble_feq,core_area_um2,55532.3
pasodoble_feq,die_area_um2,57644.7
pasodoble_feq,excepted_endpoints,685
pasodoble_feq,exceptions,18
pasodoble_feq,hold_slack_ns,0.00276
pasodoble_feq,max_delays_ns,5.24
pasodoble_feq,period_ns,1.24
pasodoble_feq,power_mw,76.0846
pasodoble_feq,setup_slack_ns,0.009954
pasodoble_feq,synth_cells,76411
pasodoble_feq,timed_endpoints,28808
pasodoble_feq,wire_length_um,643968
pasodoble_feq-1.1,bench_contended_latency_cycles,10633
pasodoble_feq-1.1,bench_latency_cycles,3727
pasodoble_feq-1.1,bench_symbol_cycles,3715
pasodoble_feq-1.1,cell_area_um2,10344
pasodoble_feq-1.1,core_area_um2,55532.3
pasodoble_feq-1.1,die_area_um2,57644.7
pasodoble_feq-1.1,excepted_endpoints,685
pasodoble_feq-1.1,exceptions,18
pasodoble_feq-1.1,hold_slack_ns,0.00702
pasodoble_feq-1.1,max_delays_ns,5.24
pasodoble_feq-1.1,period_ns,1.24
pasodoble_feq-1.1,power_mw,76.0877
pasodoble_feq-1.1,setup_slack_ns,0.009949
pasodoble_feq-1.1,synth_cells,76411
pasodoble_feq-1.1,timed_endpoints,28808
pasodoble_feq-1.1,wire_length_um,644177
pasodoble_feq4,bench_contended_latency_cycles,14853
pasodoble_feq4,bench_latency_cycles,3727
pasodoble_feq4,bench_symbol_cycles,3715
pasodoble_feq4,cell_area_um2,10938.6
pasodoble_feq4,core_area_um2,64912
pasodoble_feq4,die_area_um2,67210
pasodoble_feq4,excepted_endpoints,723
pasodoble_feq4,exceptions,18
pasodoble_feq4,hold_slack_ns,0.007874
pasodoble_feq4,max_delays_ns,5.24
pasodoble_feq4,period_ns,1.24
pasodoble_feq4,power_mw,88.295
pasodoble_feq4,setup_slack_ns,0.011701
pasodoble_feq4,synth_cells,79754
pasodoble_feq4,timed_endpoints,31152
pasodoble_feq4,wire_length_um,657373
