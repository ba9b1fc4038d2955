name,figure,value
kvx_rx,bench_event_latency_cycles,5
kvx_rx,bench_noc_beats_per_kcycle,1000
kvx_rx,bench_rate_switches,50
kvx_rx,bench_steady_beats_per_kcycle_full,1000
kvx_rx,bench_steady_beats_per_kcycle_slow,934
kvx_rx,cell_area_um2,9701.02
kvx_rx,core_area_um2,24040.3
kvx_rx,die_area_um2,25437.9
kvx_rx,excepted_endpoints,1054
kvx_rx,exceptions,33
kvx_rx,hold_slack_ns,0.010947
kvx_rx,max_delays_ns,8.4724
kvx_rx,period_ns,0.8888
kvx_rx,power_mw,26.5527
kvx_rx,setup_slack_ns,0.042836
kvx_rx,synth_cells,48686
kvx_rx,timed_endpoints,97994
kvx_rx,wire_length_um,492994
