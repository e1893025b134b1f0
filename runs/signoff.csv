name,figure,value
saida_pdet,bench_bins_per_kcycle,1000
saida_pdet,bench_cycles,23998
saida_pdet,bench_cycles_per_bin,1
saida_pdet,burst_throughput_per_kcycle,1000
saida_pdet,cell_area_um2,9900.86
saida_pdet,core_area_um2,107057
saida_pdet,die_area_um2,110787
saida_pdet,excepted_endpoints,830
saida_pdet,exceptions,18
saida_pdet,hold_slack_ns,0.013862
saida_pdet,max_delays_ns,10.909
saida_pdet,period_ns,0.909
saida_pdet,power_mw,94.45
saida_pdet,setup_slack_ns,0.039412
saida_pdet,synth_cells,46758
saida_pdet,timed_endpoints,70173
saida_pdet,wire_length_um,934470
