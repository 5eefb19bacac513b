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
