name,figure,value
lnk_port,bench_commit_lookup_max,4
lnk_port,bench_link_gbps,212.625
lnk_port,bench_lookup_win_pct,80.49
lnk_port,bench_tx_latency_max,13
lnk_port,cell_area_um2,6252.72
lnk_port,core_area_um2,18053.5
lnk_port,die_area_um2,18732.4
lnk_port,excepted_endpoints,816
lnk_port,exceptions,15
lnk_port,hold_slack_ns,0.006395
lnk_port,max_delays_ns,1.353
lnk_port,period_ns,0.903
lnk_port,power_mw,36.6597
lnk_port,setup_slack_ns,0.016308
lnk_port,synth_cells,37557
lnk_port,timed_endpoints,35538
lnk_port,wire_length_um,310445
lnk_top,bench_commit_lookup_max,4
lnk_top,bench_link_gbps,212.625
lnk_top,bench_lookup_win_pct,80.49
lnk_top,bench_tx_latency_max,13
lnk_top,cell_area_um2,5249.91
lnk_top,core_area_um2,224544
lnk_top,die_area_um2,227037
lnk_top,excepted_endpoints,748
lnk_top,exceptions,17
lnk_top,hold_slack_ns,-0.014086
lnk_top,max_delays_ns,1.353
lnk_top,multicycles,3
lnk_top,period_ns,0.903
lnk_top,power_mw,421.302
lnk_top,setup_slack_ns,0.008678
lnk_top,synth_cells,26536
lnk_top,timed_endpoints,35375
lnk_top,wire_length_um,879034
