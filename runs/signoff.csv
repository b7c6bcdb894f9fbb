name,figure,value
buteo_tgx,bench_cycles,33086
buteo_tgx,bench_grant_to_eligible_cycles,3
buteo_tgx,bench_rx_throughput_pct,96.961
buteo_tgx,bench_tx_throughput_pct,96.97
buteo_tgx,cell_area_um2,8449.28
buteo_tgx,core_area_um2,28344.9
buteo_tgx,die_area_um2,29838.4
buteo_tgx,excepted_endpoints,406
buteo_tgx,exceptions,17
buteo_tgx,hold_slack_ns,0.017239
buteo_tgx,max_delays_ns,0.8
buteo_tgx,period_ns,0.8
buteo_tgx,power_mw,58.7417
buteo_tgx,setup_slack_ns,0.012608
buteo_tgx,synth_cells,47932
buteo_tgx,timed_endpoints,45105
buteo_tgx,wire_length_um,399232
