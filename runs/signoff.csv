name,figure,value
saida_pdet,bench_bins_per_kcycle,1000
saida_pdet,bench_cycles,23998
saida_pdet,bench_cycles_per_bin,1
saida_pdet,burst_throughput_per_kcycle,1000
saida_pdet,cell_area_um2,10132.4
saida_pdet,core_area_um2,107057
saida_pdet,die_area_um2,110787
saida_pdet,excepted_endpoints,834
saida_pdet,exceptions,18
saida_pdet,hold_slack_ns,0.012561
saida_pdet,max_delays_ns,10.909
saida_pdet,period_ns,0.909
saida_pdet,power_mw,93.513
saida_pdet,setup_slack_ns,0.039886
saida_pdet,synth_cells,47004
saida_pdet,timed_endpoints,70237
saida_pdet,wire_length_um,946585
saida_pdet_eco,bench_bins_per_kcycle,1000
saida_pdet_eco,bench_cycles,23998
saida_pdet_eco,bench_cycles_per_bin,1
saida_pdet_eco,burst_throughput_per_kcycle,1000
saida_pdet_eco,cell_area_um2,9990.39
saida_pdet_eco,core_area_um2,107057
saida_pdet_eco,die_area_um2,110787
saida_pdet_eco,excepted_endpoints,830
saida_pdet_eco,exceptions,18
saida_pdet_eco,hold_slack_ns,0.013301
saida_pdet_eco,max_delays_ns,10.909
saida_pdet_eco,period_ns,0.909
saida_pdet_eco,power_mw,94.8034
saida_pdet_eco,setup_slack_ns,0.045716
saida_pdet_eco,synth_cells,47339
saida_pdet_eco,timed_endpoints,70217
saida_pdet_eco,wire_length_um,954738
saida_pdet_lp,bench_bins_per_kcycle,1000
saida_pdet_lp,bench_cycles,23998
saida_pdet_lp,bench_cycles_per_bin,1
saida_pdet_lp,burst_throughput_per_kcycle,1000
saida_pdet_lp,cell_area_um2,10602.9
saida_pdet_lp,core_area_um2,107057
saida_pdet_lp,die_area_um2,110787
saida_pdet_lp,excepted_endpoints,834
saida_pdet_lp,exceptions,18
saida_pdet_lp,hold_slack_ns,0.013453
saida_pdet_lp,max_delays_ns,10.909
saida_pdet_lp,period_ns,0.909
saida_pdet_lp,power_mw,88.8475
saida_pdet_lp,setup_slack_ns,0.032375
saida_pdet_lp,synth_cells,51205
saida_pdet_lp,timed_endpoints,70247
saida_pdet_lp,wire_length_um,991021
saida_pdet_metal,bench_bins_per_kcycle,1000
saida_pdet_metal,bench_cycles,23998
saida_pdet_metal,bench_cycles_per_bin,1
saida_pdet_metal,burst_throughput_per_kcycle,1000
saida_pdet_metal,cell_area_um2,10137.9
saida_pdet_metal,core_area_um2,107057
saida_pdet_metal,die_area_um2,110787
saida_pdet_metal,excepted_endpoints,830
saida_pdet_metal,exceptions,18
saida_pdet_metal,hold_slack_ns,0.013137
saida_pdet_metal,max_delays_ns,10.909
saida_pdet_metal,period_ns,0.909
saida_pdet_metal,power_mw,94.8056
saida_pdet_metal,setup_slack_ns,0.045716
saida_pdet_metal,synth_cells,47378
saida_pdet_metal,timed_endpoints,70217
saida_pdet_metal,wire_length_um,955922
saida_pdet_spare,bench_bins_per_kcycle,1000
saida_pdet_spare,bench_cycles,23998
saida_pdet_spare,bench_cycles_per_bin,1
saida_pdet_spare,burst_throughput_per_kcycle,1000
saida_pdet_spare,cell_area_um2,10137.9
saida_pdet_spare,core_area_um2,107057
saida_pdet_spare,die_area_um2,110787
saida_pdet_spare,excepted_endpoints,830
saida_pdet_spare,exceptions,18
saida_pdet_spare,hold_slack_ns,0.013285
saida_pdet_spare,max_delays_ns,10.909
saida_pdet_spare,period_ns,0.909
saida_pdet_spare,power_mw,94.8049
saida_pdet_spare,setup_slack_ns,0.045716
saida_pdet_spare,synth_cells,47339
saida_pdet_spare,timed_endpoints,70217
saida_pdet_spare,wire_length_um,955490
saida_pdet_speed,bench_bins_per_kcycle,1000
saida_pdet_speed,bench_cycles,24001
saida_pdet_speed,bench_cycles_per_bin,1
saida_pdet_speed,burst_throughput_per_kcycle,1000
saida_pdet_speed,cell_area_um2,10107.6
saida_pdet_speed,core_area_um2,107057
saida_pdet_speed,die_area_um2,110787
saida_pdet_speed,excepted_endpoints,834
saida_pdet_speed,exceptions,18
saida_pdet_speed,hold_slack_ns,0.012457
saida_pdet_speed,max_delays_ns,10.833
saida_pdet_speed,period_ns,0.833
saida_pdet_speed,power_mw,99.4242
saida_pdet_speed,setup_slack_ns,0.036222
saida_pdet_speed,synth_cells,47367
saida_pdet_speed,timed_endpoints,70235
saida_pdet_speed,wire_length_um,960927
