name,figure,value
kvx_rx,bench_event_latency_cycles,5
kvx_rx,bench_noc_beats_per_kcycle,1000
kvx_rx,bench_rate_switches,50
kvx_rx,bench_steady_beats_per_kcycle_full,1000
kvx_rx,bench_steady_beats_per_kcycle_slow,934
kvx_rx,cell_area_um2,8610.06
kvx_rx,core_area_um2,21968.8
kvx_rx,die_area_um2,23305.7
kvx_rx,excepted_endpoints,1054
kvx_rx,exceptions,33
kvx_rx,hold_slack_ns,0.011701
kvx_rx,max_delays_ns,8.4724
kvx_rx,period_ns,0.8888
kvx_rx,power_mw,25.1237
kvx_rx,setup_slack_ns,0.029796
kvx_rx,synth_cells,41921
kvx_rx,timed_endpoints,97892
kvx_rx,wire_length_um,461160
kvx_rx-eco,bench_event_latency_cycles,5
kvx_rx-eco,bench_noc_beats_per_kcycle,1000
kvx_rx-eco,bench_rate_switches,50
kvx_rx-eco,bench_steady_beats_per_kcycle_full,1000
kvx_rx-eco,bench_steady_beats_per_kcycle_slow,934
kvx_rx-eco,cell_area_um2,8610.06
kvx_rx-eco,core_area_um2,21968.8
kvx_rx-eco,die_area_um2,23305.7
kvx_rx-eco,excepted_endpoints,1054
kvx_rx-eco,exceptions,33
kvx_rx-eco,hold_slack_ns,0.011721
kvx_rx-eco,max_delays_ns,8.4724
kvx_rx-eco,period_ns,0.8888
kvx_rx-eco,power_mw,25.1242
kvx_rx-eco,setup_slack_ns,0.033208
kvx_rx-eco,synth_cells,42268
kvx_rx-eco,timed_endpoints,97892
kvx_rx-eco,wire_length_um,461288
kvx_rx_fast,bench_event_latency_cycles,5
kvx_rx_fast,bench_noc_beats_per_kcycle,1000
kvx_rx_fast,bench_rate_switches,50
kvx_rx_fast,bench_steady_beats_per_kcycle_full,1000
kvx_rx_fast,bench_steady_beats_per_kcycle_slow,934
kvx_rx_fast,cell_area_um2,8597.13
kvx_rx_fast,core_area_um2,21968.8
kvx_rx_fast,die_area_um2,23305.7
kvx_rx_fast,excepted_endpoints,1172
kvx_rx_fast,exceptions,33
kvx_rx_fast,hold_slack_ns,0.012169
kvx_rx_fast,max_delays_ns,8.3836
kvx_rx_fast,period_ns,0.8
kvx_rx_fast,power_mw,27.6121
kvx_rx_fast,setup_slack_ns,0.034124
kvx_rx_fast,synth_cells,41751
kvx_rx_fast,timed_endpoints,97953
kvx_rx_fast,wire_length_um,451373
