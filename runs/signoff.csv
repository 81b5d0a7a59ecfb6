name,figure,value
trk_ant,bench_cn0_error_max_db_25_55,0.329
trk_ant,bench_cn0_error_max_db_30_55,0.076
trk_ant,bench_cn0_error_se_max_db,0.034
trk_ant,bench_cn0_rise_min_db_20_25,0.586
trk_ant,bench_nco_latency_cycles,13
trk_ant,bench_nco_return_cycles,523
trk_ant,cell_area_um2,471348
trk_ant,core_area_um2,1.32867e+06
trk_ant,die_area_um2,1.33292e+06
trk_ant,excepted_endpoints,5876
trk_ant,exceptions,6
trk_ant,hold_slack_ns,0.114015
trk_ant,max_delays_ns,62.8086
trk_ant,multicycles,3
trk_ant,period_ns,6.5167
trk_ant,power_mw,7.63955
trk_ant,setup_slack_ns,0.145496
trk_ant,synth_cells,20215
trk_ant,timed_endpoints,35093
trk_ant,wire_length_um,1.56297e+06
trk_ant-eco,bench_cn0_error_max_db_25_55,0.479
trk_ant-eco,bench_cn0_error_max_db_30_55,0.479
trk_ant-eco,bench_cn0_error_se_max_db,0.025
trk_ant-eco,bench_cn0_rise_min_db_20_25,0.586
trk_ant-eco,bench_nco_latency_cycles,13
trk_ant-eco,bench_nco_return_cycles,523
trk_ant-eco,cell_area_um2,510168
trk_ant-eco,core_area_um2,1.32867e+06
trk_ant-eco,die_area_um2,1.33292e+06
trk_ant-eco,excepted_endpoints,5780
trk_ant-eco,exceptions,4
trk_ant-eco,hold_slack_ns,0.112108
trk_ant-eco,max_delays_ns,62.8086
trk_ant-eco,period_ns,6.5167
trk_ant-eco,power_mw,28.8581
trk_ant-eco,setup_slack_ns,0.106012
trk_ant-eco,synth_cells,24610
trk_ant-eco,timed_endpoints,35114
trk_ant-eco,wire_length_um,1.8073e+06
trk_ant-eco2,bench_cn0_error_max_db_25_55,0.329
trk_ant-eco2,bench_cn0_error_max_db_30_55,0.076
trk_ant-eco2,bench_cn0_error_se_max_db,0.034
trk_ant-eco2,bench_cn0_rise_min_db_20_25,0.586
trk_ant-eco2,bench_nco_latency_cycles,13
trk_ant-eco2,bench_nco_return_cycles,523
trk_ant-eco2,cell_area_um2,513013
trk_ant-eco2,core_area_um2,1.32867e+06
trk_ant-eco2,die_area_um2,1.33292e+06
trk_ant-eco2,excepted_endpoints,5828
trk_ant-eco2,exceptions,6
trk_ant-eco2,hold_slack_ns,0.112108
trk_ant-eco2,max_delays_ns,62.8086
trk_ant-eco2,multicycles,3
trk_ant-eco2,period_ns,6.5167
trk_ant-eco2,power_mw,28.8889
trk_ant-eco2,setup_slack_ns,0.10377
trk_ant-eco2,synth_cells,24988
trk_ant-eco2,timed_endpoints,35114
trk_ant-eco2,wire_length_um,1.83969e+06
trk_bank,bench_nco_latency_cycles,13
trk_bank,bench_nco_return_cycles,523
trk_bank,cell_area_um2,433495
trk_bank,core_area_um2,6.96973e+06
trk_bank,die_area_um2,6.99744e+06
trk_bank,excepted_endpoints,2470
trk_bank,exceptions,8
trk_bank,hold_slack_ns,0.100338
trk_bank,max_delays_ns,79.1005
trk_bank,period_ns,6.5167
trk_bank,power_mw,41.6209
trk_bank,setup_slack_ns,0.103243
trk_bank,synth_cells,20975
trk_bank,timed_endpoints,24112
trk_bank,wire_length_um,2.53745e+06
trk_bank-eco,bench_nco_latency_cycles,13
trk_bank-eco,bench_nco_return_cycles,523
trk_bank-eco,cell_area_um2,430053
trk_bank-eco,core_area_um2,6.96973e+06
trk_bank-eco,die_area_um2,6.99744e+06
trk_bank-eco,excepted_endpoints,2638
trk_bank-eco,exceptions,8
trk_bank-eco,hold_slack_ns,0.110978
trk_bank-eco,max_delays_ns,79.1005
trk_bank-eco,period_ns,6.5167
trk_bank-eco,power_mw,143.317
trk_bank-eco,setup_slack_ns,0.170236
trk_bank-eco,synth_cells,22007
trk_bank-eco,timed_endpoints,24344
trk_bank-eco,wire_length_um,2.49349e+06
trk_bank-eco2,bench_nco_latency_cycles,13
trk_bank-eco2,bench_nco_return_cycles,523
trk_bank-eco2,cell_area_um2,430116
trk_bank-eco2,core_area_um2,6.96973e+06
trk_bank-eco2,die_area_um2,6.99744e+06
trk_bank-eco2,excepted_endpoints,2638
trk_bank-eco2,exceptions,8
trk_bank-eco2,hold_slack_ns,0.111164
trk_bank-eco2,max_delays_ns,79.1005
trk_bank-eco2,period_ns,6.5167
trk_bank-eco2,power_mw,143.442
trk_bank-eco2,setup_slack_ns,0.179562
trk_bank-eco2,synth_cells,22007
trk_bank-eco2,timed_endpoints,24344
trk_bank-eco2,wire_length_um,2.49422e+06
