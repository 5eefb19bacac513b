name,figure,value
deframer,bench_payload_gsps,34.326
deframer,cell_area_um2,8021.97
deframer,core_area_um2,18559.8
deframer,die_area_um2,19172.6
deframer,excepted_endpoints,1158
deframer,exceptions,20
deframer,hold_slack_ns,0.001087
deframer,max_delays_ns,0.888889
deframer,period_ns,0.888889
deframer,power_mw,116.634
deframer,setup_slack_ns,0.014106
deframer,synth_cells,49279
deframer,timed_endpoints,38552
deframer,wire_length_um,452237
deframer_compact,bench_payload_gsps,34.326
deframer_compact,cell_area_um2,8030.59
deframer_compact,core_area_um2,16048.7
deframer_compact,die_area_um2,16618.4
deframer_compact,excepted_endpoints,902
deframer_compact,exceptions,20
deframer_compact,hold_slack_ns,0.002027
deframer_compact,max_delays_ns,1.58889
deframer_compact,period_ns,0.888889
deframer_compact,power_mw,115.748
deframer_compact,setup_slack_ns,0.020049
deframer_compact,synth_cells,49226
deframer_compact,timed_endpoints,38592
deframer_compact,wire_length_um,408713
deframer_eco,bench_payload_gsps,34.326
deframer_eco,cell_area_um2,8029.38
deframer_eco,core_area_um2,18559.8
deframer_eco,die_area_um2,19172.6
deframer_eco,excepted_endpoints,1158
deframer_eco,exceptions,20
deframer_eco,hold_slack_ns,0.001341
deframer_eco,max_delays_ns,0.888889
deframer_eco,period_ns,0.888889
deframer_eco,power_mw,116.654
deframer_eco,setup_slack_ns,0.014107
deframer_eco,synth_cells,49149
deframer_eco,timed_endpoints,38584
deframer_eco,wire_length_um,454742
deframer_metal,bench_payload_gsps,34.326
deframer_metal,cell_area_um2,8030.42
deframer_metal,core_area_um2,16048.7
deframer_metal,die_area_um2,16618.4
deframer_metal,excepted_endpoints,1158
deframer_metal,exceptions,20
deframer_metal,hold_slack_ns,0.001538
deframer_metal,max_delays_ns,0.888889
deframer_metal,period_ns,0.888889
deframer_metal,power_mw,115.697
deframer_metal,setup_slack_ns,0.01552
deframer_metal,synth_cells,49166
deframer_metal,timed_endpoints,38584
deframer_metal,wire_length_um,411010
deframer_numbering,bench_payload_gsps,34.326
deframer_numbering,cell_area_um2,8031.64
deframer_numbering,core_area_um2,16048.7
deframer_numbering,die_area_um2,16618.4
deframer_numbering,excepted_endpoints,902
deframer_numbering,exceptions,20
deframer_numbering,hold_slack_ns,0.002035
deframer_numbering,max_delays_ns,1.58889
deframer_numbering,period_ns,0.888889
deframer_numbering,power_mw,115.748
deframer_numbering,setup_slack_ns,0.020049
deframer_numbering,synth_cells,49227
deframer_numbering,timed_endpoints,38592
deframer_numbering,wire_length_um,408849
