name,figure,value
trk_ant,bench_nco_latency_cycles,13
trk_ant,bench_nco_return_cycles,522
trk_ant,cell_area_um2,501663
trk_ant,core_area_um2,1.31091e+06
trk_ant,die_area_um2,1.316e+06
trk_ant,excepted_endpoints,5786
trk_ant,exceptions,4
trk_ant,hold_slack_ns,0.112835
trk_ant,max_delays_ns,62.8086
trk_ant,period_ns,6.5167
trk_ant,power_mw,28.7672
trk_ant,setup_slack_ns,0.249181
trk_ant,synth_cells,24543
trk_ant,timed_endpoints,35117
trk_ant,wire_length_um,1.71009e+06
