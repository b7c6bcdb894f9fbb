name,figure,value
buteo_tgx,bench_cycles,33037
buteo_tgx,bench_grant_to_eligible_cycles,3
buteo_tgx,bench_rx_throughput_pct,96.961
buteo_tgx,bench_tx_throughput_pct,96.97
buteo_tgx,cell_area_um2,8592.62
buteo_tgx,cell_power_mw,14.8807
buteo_tgx,core_area_um2,28142.9
buteo_tgx,die_area_um2,29321.4
buteo_tgx,excepted_endpoints,418
buteo_tgx,exceptions,19
buteo_tgx,hold_slack_ns,0.017137
buteo_tgx,max_delays_ns,0.8
buteo_tgx,period_ns,0.8
buteo_tgx,power_mw,52.3259
buteo_tgx,setup_slack_ns,0.010888
buteo_tgx,synth_cells,48395
buteo_tgx,timed_endpoints,46569
buteo_tgx,wire_length_um,407064
buteo_tgx_eco,bench_cycles,33086
buteo_tgx_eco,bench_grant_to_eligible_cycles,3
buteo_tgx_eco,bench_rx_throughput_pct,96.961
buteo_tgx_eco,bench_tx_throughput_pct,96.97
buteo_tgx_eco,cell_area_um2,8675.06
buteo_tgx_eco,cell_power_mw,14.6307
buteo_tgx_eco,core_area_um2,28142.9
buteo_tgx_eco,die_area_um2,29321.4
buteo_tgx_eco,excepted_endpoints,406
buteo_tgx_eco,exceptions,17
buteo_tgx_eco,hold_slack_ns,0.013594
buteo_tgx_eco,max_delays_ns,0.8
buteo_tgx_eco,period_ns,0.8
buteo_tgx_eco,power_mw,52.0756
buteo_tgx_eco,setup_slack_ns,0.000845
buteo_tgx_eco,synth_cells,47424
buteo_tgx_eco,timed_endpoints,45553
buteo_tgx_eco,wire_length_um,415606
buteo_tgx_metal,bench_cycles,33086
buteo_tgx_metal,bench_grant_to_eligible_cycles,3
buteo_tgx_metal,bench_rx_throughput_pct,96.961
buteo_tgx_metal,bench_tx_throughput_pct,96.97
buteo_tgx_metal,cell_area_um2,8390.76
buteo_tgx_metal,cell_power_mw,14.6636
buteo_tgx_metal,core_area_um2,28142.9
buteo_tgx_metal,die_area_um2,29321.4
buteo_tgx_metal,excepted_endpoints,406
buteo_tgx_metal,exceptions,17
buteo_tgx_metal,hold_slack_ns,0.01364
buteo_tgx_metal,max_delays_ns,0.8
buteo_tgx_metal,period_ns,0.8
buteo_tgx_metal,power_mw,52.1086
buteo_tgx_metal,setup_slack_ns,0.004922
buteo_tgx_metal,synth_cells,48064
buteo_tgx_metal,timed_endpoints,45655
buteo_tgx_metal,wire_length_um,415126
buteo_tgx_north,bench_cycles,33086
buteo_tgx_north,bench_grant_to_eligible_cycles,3
buteo_tgx_north,bench_rx_throughput_pct,96.961
buteo_tgx_north,bench_tx_throughput_pct,96.97
buteo_tgx_north,cell_area_um2,8403.61
buteo_tgx_north,cell_power_mw,14.6256
buteo_tgx_north,core_area_um2,28393.9
buteo_tgx_north,die_area_um2,29449.7
buteo_tgx_north,excepted_endpoints,408
buteo_tgx_north,exceptions,17
buteo_tgx_north,hold_slack_ns,0.016464
buteo_tgx_north,max_delays_ns,0.8
buteo_tgx_north,period_ns,0.8
buteo_tgx_north,power_mw,52.0703
buteo_tgx_north,setup_slack_ns,0.013031
buteo_tgx_north,synth_cells,48064
buteo_tgx_north,timed_endpoints,45670
buteo_tgx_north,wire_length_um,413757
